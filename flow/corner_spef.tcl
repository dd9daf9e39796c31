# Corner parasitics
# Sign-off times the slow corner with 1.12 times the extracted capacitance and the fast
# corner with 0.88 times (the C_UNIT of its corner SPEF files). On R36's routes the flow
# read setup -0.820 ns from the plain SPEF where sign-off read -1.440 ns, so each corner
# reads a copy of the SPEF with sign-off's unit.
proc read_corner_spefs {spef {corners {slow fast}}} {
  foreach corner $corners {
    set scale [dict get {slow 1.12 typ 1 fast 0.88} $corner]
    if {$scale == 1} {
      read_spef -corner $corner $spef
      continue
    }
    set copy [file rootname $spef]_$corner.spef
    exec sed -e "s/^\\*C_UNIT 1 PF\$/*C_UNIT $scale PF/" $spef > $copy
    if {[catch {exec grep -c "^\\*C_UNIT $scale PF\$" $copy}]} {
      error "$spef: no C_UNIT of 1 PF to scale"
    }
    read_spef -corner $corner $copy
  }
}

# Wire estimates of each corner
# The platform's wire resistance and capacitance per micron (setRC.tcl) estimate a net
# from its placement. On E56's routes (probe P60, 47,026 nets) the extracted wire
# capacitance at the slow corner, with sign-off's scale of 1.12, was 1.34 times that
# estimate for nets of every size (1.28 to 1.38 by size), and the estimate read setup
# +0.163 ns at the slow corner where the extraction read -0.507 ns. Scaled per corner as
# sign-off scales the extraction, and by a further 1.1 for capacitance, the estimate read
# -0.474 ns, with a mean error of +0.015 ns over the 3,043 endpoints whose extracted
# slack is under 1.5 ns (unscaled: +0.193 ns; capacitance times 1.2: -0.121 ns; times 1.2
# with resistance times 0.6 to 0.8: -0.07 to -0.12 ns). The spread of that error (rms
# 0.27 ns) is not the scale's: it is the estimate's topology against the routes.
# The platform's values are read from its setRC.tcl.
proc set_corner_wire_rc {{corners {slow fast}}} {
  global platform_dir
  set file [open $platform_dir/setRC.tcl]
  set text [read $file]
  close $file
  if {![regexp -line {^set_wire_rc -signal -resistance (\S+) -capacitance (\S+)$} $text -> resistance capacitance]} {
    error "set_corner_wire_rc: no signal wire RC in $platform_dir/setRC.tcl"
  }
  foreach corner $corners {
    set scale [expr {1.1 * [dict get {slow 1.12 typ 1 fast 0.88} $corner]}]
    set_wire_rc -corner $corner -signal -resistance $resistance -capacitance [expr {$capacitance * $scale}]
  }
}
