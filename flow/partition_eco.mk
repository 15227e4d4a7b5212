# Partition ECO stages kept apart from flow/engine.mk, whose content every engine stage's inputs
# hold: adding one here leaves the stamps of the stages before it valid (make signoff names this
# file among the inputs of each stage of it that it runs)

# Buffer tap ECO on the finished ECO variant of the engine (flow/scripts/eco_buffer_tap.tcl): a cell
# input at the end of a buffer tree on a setup path takes its signal from an earlier level of the
# tree; only the two nets of each moved input are routed again, and the variant is finished again
.PHONY: engine-eco-tap
engine-eco-tap:
	test -f $(ENGINE_ECO_RESULTS)/6_final.spef
	$(ENGINE_ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=flow/scripts/eco_buffer_tap.tcl RUN_LOG_NAME_STEM=5_eco_buffer_tap
	rm -f $(ENGINE_ECO_RESULTS)/5_3_* $(ENGINE_ECO_RESULTS)/5_route.* $(ENGINE_ECO_RESULTS)/6_*
	$(ENGINE_ORFS) FLOW_VARIANT=eco do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds

# Clock and setup flavour round on the finished ECO variant of the engine, after engine-eco-leaf:
# the flavour ECO again (eco.tcl, eco_apply.tcl), on the variant's own extraction, with
# FIB_ECO_SKEW_PARENT = 1, so that a port register outside its skew window whose leaf buffer is at
# its fastest flavour already moves by the buffer that drives the leaf (eco_port_skew.tcl), and
# with 10 ps of setup margin (4 ps in engine-eco). Flavours keep every cell's outline and pins, so
# no wire changes, and the variant is finished again. The engine that make signoff built at
# c95d12e failed sign-off's port skew at FF by 0.3 ps (44.7 ps, window 44.4 ps) on
# u_result.store[3], behind a gated branch whose leaf buffer engine-eco had made SL. Its setup
# read +10.1 ps at global route, with 10 ps of repair margin there, and -17.6 ps on the routed
# wires before engine-eco (rst_n through two BUFx3 of the reset tree, 126 and 161 ps, into
# u_maint.u_learn_queue.write_pointer[1]), +4.2 ps after it by the ECO's count and +2.8 ps in
# sign-off: only a margin kept on the routed wires holds against the router's spread.
.PHONY: engine-eco-skew
engine-eco-skew:
	test -f $(ENGINE_ECO_RESULTS)/6_final.odb
	$(ENGINE_ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=flow/scripts/eco.tcl RUN_LOG_NAME_STEM=5_eco_skew \
	  FIB_ECO_SKEW_PARENT=1 FIB_ECO_SETUP_MARGIN=10
	$(ENGINE_ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=flow/scripts/eco_apply.tcl RUN_LOG_NAME_STEM=5_eco_apply_skew
	rm -f $(ENGINE_ECO_RESULTS)/5_3_* $(ENGINE_ECO_RESULTS)/5_route.* $(ENGINE_ECO_RESULTS)/6_*
	$(ENGINE_ORFS) FLOW_VARIANT=eco do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds
