# Partition ECO stages that read scripts of their own (flow/scripts/eco_buffer_tap.tcl), kept apart
# from flow/engine.mk, whose content every engine stage's inputs hold

# Buffer tap ECO on the finished ECO variant of the engine (flow/scripts/eco_buffer_tap.tcl): a cell
# input at the end of a buffer tree on a setup path takes its signal from an earlier level of the
# tree; only the two nets of each moved input are routed again, and the variant is finished again
.PHONY: engine-eco-tap
engine-eco-tap:
	test -f $(ENGINE_ECO_RESULTS)/6_final.spef
	$(ENGINE_ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=flow/scripts/eco_buffer_tap.tcl RUN_LOG_NAME_STEM=5_eco_buffer_tap
	rm -f $(ENGINE_ECO_RESULTS)/5_3_* $(ENGINE_ECO_RESULTS)/5_route.* $(ENGINE_ECO_RESULTS)/6_*
	$(ENGINE_ORFS) FLOW_VARIANT=eco do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds
