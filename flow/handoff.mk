# Hand-off views: GDS, abstract LEF, Liberty for each corner, netlist, SPEF and SDC
handoff: $(FLOW_BUILD)/final.gds $(FLOW_BUILD)/final.odb
	mkdir -p $(FLOW_BUILD)/handoff
	for corner in slow fast; do \
	  CORNER=$$corner $(FLOW_PINNED_OPENROAD) -log $(FLOW_BUILD)/logs/handoff_$$corner.log flow/handoff.tcl || exit 1; \
	done
	for mode in $(FLOW_MODES); do \
	  MODE=$$mode $(FLOW_PINNED_OPENROAD) -log $(FLOW_BUILD)/logs/handoff_$$mode.log flow/handoff_sdc.tcl || exit 1; \
	done
	cp $(FLOW_BUILD)/final.gds $(FLOW_BUILD)/handoff/sws.gds
	cp $(FLOW_BUILD)/final.v $(FLOW_BUILD)/handoff/sws.v
	cp $(FLOW_BUILD)/final.spef $(FLOW_BUILD)/handoff/sws.spef
