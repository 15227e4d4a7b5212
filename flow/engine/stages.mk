# fib_engine: clock tree, repair and routing settings (included by config.mk)

# The tree's hold repair runs without margin here: with 2 ps it added 676 more hold
# buffers and global routing ended with 10 overflows on M4. The ECO stage finishes
# hold on extracted parasitics. Global routing may leave a few overflows for the
# detailed router to resolve.
# Setup repair after the tree and after global routing keeps 10 ps: with 0.01 ps, three builds of
# the same inputs signed off at +4.2, +1.9 and -3.2 ps, each time on rst_n paths, whose input
# budget leaves about 145 ps at SS for the reset tree, so the detailed route's spread decided the
# sign. With 10 ps the global route of the third build read +10.1 ps (+1.4 ps before), with 81 hold
# buffers in its repair (188 before) and no overflow.
export SETUP_SLACK_MARGIN = 10
export FIB_CTS_HOLD_SLACK_MARGIN = 0.03
# After global routing the repair keeps 2 ps of hold: the routed wires moved scan
# links into u_maint.u_seq 9 to 17 ps short of hold, which the flavour-only ECO
# could not recover without setup misses on the launching flops' functional paths.
# With 4 ps the incremental route after the repair ended in congestion (GRT-0116).
export HOLD_SLACK_MARGIN = 2
# The tree is routed on M4 and M5, as the placement estimate assumes (set_rc.tcl).
# On M3 to M5 the global route gave leaf nets of one level 25 to 66 ps of delay at
# FF, and scan links between such leaves missed hold by up to 24 ps.
export MIN_CLK_ROUTING_LAYER = M4
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -allow_congestion -verbose
export FASTROUTE_TCL = flow/engine/fastroute.tcl
