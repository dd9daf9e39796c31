"""Wrong views for the hand-off check, written from the hand-off LEF and SPEF."""
import re
import sys

source, spef_source, folder = sys.argv[1:4]
with open(source) as lef:
    text = lef.read()

# The first pin's first shape moved one Metal4 track (0.48 um) along its edge
match = re.search(r"  PIN (\S+)\n.*?RECT\s+([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+) ;", text, re.S)
if not match:
    sys.exit(f"{source}: no pin shape")
x_min, y_min, x_max, y_max = (float(value) for value in match.groups()[1:])
moved = f"RECT {x_min + 0.48:.3f} {y_min:.3f} {x_max + 0.48:.3f} {y_max:.3f} ;"
start, end = match.span()
shape_start = text.rindex("RECT", start, end)
with open(f"{folder}/moved_pin.lef", "w") as lef:
    lef.write(text[:shape_start] + moved + text[end:])
print(f"moved_pin.lef: pin {match.group(1)} moved by 0.48 um")

# Metal4 obstructed over the whole block, as write_abstract_lef -bloat_occupied_layers leaves it
size = re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", text)
if not size:
    sys.exit(f"{source}: no size")
covered = text.replace("  OBS\n", f"  OBS\n    LAYER Metal4 ;\n      RECT 0 0 {size.group(1)} {size.group(2)} ;\n", 1)
with open(f"{folder}/covered_pins.lef", "w") as lef:
    lef.write(covered)
print("covered_pins.lef: Metal4 obstructed over the whole block")

# The first net's parasitics left out
with open(spef_source) as spef:
    parasitics = spef.read()
start = parasitics.find("*D_NET ")
end = parasitics.find("*END", start)
if start < 0 or end < 0:
    sys.exit(f"{spef_source}: no net")
name = parasitics[start:].split()[1]
with open(f"{folder}/missing_net.spef", "w") as spef:
    spef.write(parasitics[:start] + parasitics[end + len("*END"):])
print(f"missing_net.spef: net {name} left out")
