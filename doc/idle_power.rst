Idle power
==========

The requirements (Targets) hold standard-cell idle power to at most 15% of
full load, where idle means clocks running, no headers, and aging at its
programmed rate. The specification (:doc:`spec`, Clocks) gives each partition
and each top region a root clock gate that closes when the unit is idle, and
keeps only the first register stage that receives a request on the ungated
clock; the architecture plan (section 3, Clocks, resets, modes) leaves the
root trunk, the aging prescaler, the register front end and the wake logic
clocked in idle. ``make check-idle-power`` measures 30.9%. This document breaks
that figure down by level, unit and clock gate, names the enables and the RTL
lines behind it, and lists the changes that the figures call for. No RTL was
changed for it; every saving below is an estimate from the breakdown, not a
measurement.

The breakdown below was made on the sign-off netlists of the landing at commit
40574f4, before the top regions had root gates; the RTL line numbers are that
commit's.

What was run
------------

``make check-idle-power`` (``scripts/check_idle_power.py`` and
``scripts/check_idle_power.tcl``) runs the top bench's workload
(``+test=workload +period_ns=0.8889``) in Verilator on the three sign-off
netlists:

- ``build/signoff/fib_slice/layout/final.v``
- ``build/signoff/fib_bank/layout/final.v`` (``u_bank0`` to ``u_bank3``)
- ``build/signoff/fib_engine/layout/final.v`` (``u_engine``)

It dumps the activity and cuts it into two windows, then reports power at the
typical corner in OpenSTA with the TT libraries, each level's TT SPEF from
``build/signoff/fib_*/parasitics/TT.spef`` and
``flow/constraints/fib_slice_func.sdc`` with propagated clocks.

- Full load: 30,899.9 to 38,743.5 ns (8,824 cycles): 1,500 IPv4 headers, then
  700 IPv6 headers, back to back.
- Idle: 38,890.1 to 49,557.3 ns (12,000 cycles): no headers, lookups and
  learning enabled, aging enabled with ``AGE_PERIOD`` 255, that is one age
  step every 768 cycles; 15 age steps fall in the window.

The check's result: idle 17.99 mW, full load 58.38 mW of standard-cell power,
30.9%.

For the breakdown, one OpenSTA session per window reads exactly the check's
inputs in the same order as ``scripts/check_idle_power.tcl`` and then writes,
for every leaf instance, its power, and for every register, its clock pin's
activity and the cell that drives its clock net, traced back through clock
buffers and inverters to a clock gate or the clock port:

.. code-block:: tcl

   set scene [sta::cmd_scene]
   foreach inst [sta::network_leaf_instances] {
     set power [sta::instance_power $inst $scene]
     puts "[get_full_name $inst] [get_property $inst ref_name] $power"
   }
   foreach pin [all_registers -clock_pins] {
     # activity: transitions per second, duty, and where it came from
     puts "[get_full_name $pin] [get_property $pin activity]"
     # driver of the clock net, through BUF*/INV* cells, up to an ICG or a port
     set driver [lindex [sta::net_driver_pins [$pin net]] 0]
   }

It was run as ``sta -no_init -no_splash -threads 1 -exit`` on each window. Its
total per window equals the check's ``report_power`` to the last digit.

Activity of the unnamed nets
----------------------------

Verilator's ``--trace`` leaves out every signal whose name begins with an
underscore, which is every net and cell that Yosys named ``_NNNNN_``. The
check's dump therefore annotates 197,740 pins, and OpenSTA propagates activity
through the rest from its inputs' densities and duties. Through the engine's
XOR trees that gives far too much: one XNOR output behind the frame counter
gets 1.9e10 transitions per second, eight times the clock net's own rate.

The same workload run was repeated with the check's Verilator command plus
``--trace-underscore`` (the same windows, the bench passes with 2,212 results
checked), cut into the same windows with the check's own ``split_vcd``, and
read by the same session. 494,063 pins are then annotated.

.. list-table:: Standard-cell power, mW
   :header-rows: 1

   * - Activity
     - Idle
     - Full load
     - Ratio
   * - check's dump (named nets only)
     - 17.99
     - 58.38
     - 30.9%
   * - every net annotated
     - 15.66
     - 53.63
     - 29.2%

Sequential and clock power are the same in both; only combinational power
changes (idle 3.46 to 1.13 mW, full load 14.3 to 9.6 mW). The tables below use
the run with every net annotated. The check itself would give the lower
figures with ``--trace-underscore`` in its Verilator command; the dump of the
full-load window then grows from 230 MB to 1.04 GB, and the build took 16
minutes on three threads against about 8 on four.

Breakdown by level
------------------

Clock means clock buffers and inverters, clock gates and the tree's dummy load
cells (``clkload*``); it equals ``report_power``'s Clock group.

.. list-table:: Standard-cell power by level, mW (idle / full load)
   :header-rows: 1

   * - Level
     - Registers
     - Clock
     - Combinational
     - Total
   * - top
     - 6.21 / 6.35
     - 5.76 / 5.76
     - 0.03 / 2.02
     - 12.00 / 14.13
   * - engine
     - 0.26 / 7.47
     - 0.50 / 5.32
     - 0.85 / 3.82
     - 1.61 / 16.61
   * - four banks
     - 0.07 / 8.53
     - 1.73 / 10.55
     - 0.25 / 3.81
     - 2.05 / 22.89
   * - all
     - 6.54 / 22.35
     - 7.99 / 21.62
     - 1.13 / 9.65
     - 15.66 / 53.63

The top is 77% of the idle figure and spends 85% of its full-load power in
idle. The partitions' root gates work: the engine keeps 10% and the banks 9% of
their full-load power.

Registers clocked in idle
-------------------------

A register counts as clocked on every cycle when its clock pin toggles at the
clock's rate in the idle window.

.. list-table:: Registers by clock in the idle window
   :header-rows: 1

   * - Level
     - Registers
     - Clocked on every cycle
     - Clocked only while the root gate is open
     - Not clocked
     - On ``reg_clk``
   * - top
     - 4,678
     - 4,392
     - 0
     - 197
     - 89
   * - engine
     - 7,947
     - 50
     - 4,020
     - 3,877
     - 0
   * - each bank
     - 3,664
     - 4
     - 1,702
     - 1,958
     - 0
   * - all
     - 27,281
     - 4,458
     - 10,828
     - 11,906
     - 89

The registers not clocked sit behind enable clock gates that synthesis made
from register enables and that stayed closed, or behind the register core's
closed gate. By the gate that drives their clock:

.. list-table:: Registers by clock gate
   :header-rows: 1

   * - Level
     - No gate
     - Root gate only
     - Enable gate behind the root gate
     - Enable gate on the ungated clock
   * - top
     - 4,392 on ``clk``, 89 on ``reg_clk``
     - 197 (register core)
     - 0
     - 0
   * - engine
     - 50
     - 3,882
     - 3,671
     - 344
   * - each bank
     - 4
     - 1,072
     - 2,395
     - 193

The enable gates on the ungated clock hold the input registers that the plan
keeps on the free-running clock: the bank's S2 payload, and in the engine the
lookup and register-access payload, the register block's request copy and the
learn queue's event stage. None of them opened in the idle window except the
bank's S2 request payload for its age steps.

The 4,392 top registers clocked on every cycle have no clock gate at all:

.. list-table:: Top registers without a clock gate, idle window
   :header-rows: 1

   * - Unit
     - Registers
     - Register power, mW
     - Share of the top clock tree, mW
     - Total, mW
   * - ``u_tag_fifo``
     - 1,570
     - 2.22
     - 1.73
     - 3.95
   * - ``g_xbar[0..3]``
     - 1,696 (424 each)
     - 2.39
     - 2.07
     - 4.46
   * - ``u_result``
     - 632
     - 0.89
     - 0.82
     - 1.72
   * - ``u_ingress``
     - 464
     - 0.66
     - 0.69
     - 1.35
   * - ``u_reset_dist``
     - 28
     - 0.04
     - 0.07
     - 0.11
   * - ``u_reg_core`` (request synchronizer)
     - 2
     - 0.00
     - 0.00
     - 0.00

The share of the top clock tree divides each tree buffer's and dummy load's
power over the clock sinks below it. The rest of the 5.76 mW top tree feeds
the register core's gate (0.09 mW), the six top macros (0.14 mW) and the
partitions' clock pins (0.13 mW).

In the partitions, the registers clocked on every cycle are those the plan
names: in the engine the aging prescaler (33), the wake timer (7), the frame
counter (2), the lookup and register-access request valids (``lkp_q_valid``,
``csr_q_req``), ``reset_seen`` and five flags of the learn queue and the
register block; in each bank ``bank_rst_n``, ``s2_mac_valid`` and
``s2_trie_valid``. They cost 0.08 mW in the engine and 0.01 mW per bank.
What the partitions spend in idle is elsewhere:

.. list-table:: Partition idle power, mW
   :header-rows: 1

   * - Part
     - Engine
     - Each bank
   * - ungated clock branch (of it, CTS delay buffers)
     - 0.42 (0.30, 37 cells)
     - 0.42 (0.35, 44 cells)
   * - registers clocked on every cycle
     - 0.08
     - 0.01
   * - registers and tree behind the root gate, during age steps
     - 0.25
     - 0.02
   * - combinational: fan-out of ``frame[1:0]``
     - 0.80
     - --
   * - combinational: the rest, mostly leakage
     - 0.05
     - 0.06

Each partition's ungated branch feeds few sinks (the root gate, the enable
gates of the input registers and the ungated registers above: 10 in a bank,
about 60 in the engine) through a chain of ``delaybuf_*`` cells, ``BUFx12f_ASAP7_75t_L``, up to 22 deep, that
the tree builder inserted to bring those sinks to the insertion delay of the
root-gated tree. The chains run in idle as at full load: 1.71 mW over the five
partitions.

In the engine, the frame counter steps on every cycle, as it must, and its
decode fans out through placement buffers into the scheduler and the eight
lanes (``fib_engine.sv``: ``.frame(frame)`` at lines 409 and 615, and
``frame_next`` at 616). Those nets toggle although the registers they feed are
gated: 0.80 mW of the engine's 0.85 mW combinational idle power traces back to
``frame[1:0]``.

Clock gates in idle
-------------------

.. list-table:: Root gates, idle window (full load in brackets)
   :header-rows: 1

   * - Gate
     - Enable (RTL)
     - Enable high
     - Clock passed
   * - ``u_engine/u_root_gate``
     - ``fib_engine.sv:278``: ``reset_seen || lkp_q_valid || csr_q_req ||
       wake_timer != 0 || maint_busy``
     - 1.40% (99.8%)
     - 1.37%, about 165 edges (99.8%)
   * - ``u_bank0..3/u_root_gate``
     - ``fib_bank.sv:120-125``: ``bank_active``, reset, stage valids, response
       valids, ``buffer_occupied``, ``hit_update_pending``
     - 0.10% (95 to 98%)
     - 0.10 to 0.13%, 12 to 16 edges each (95 to 98%)
   * - ``u_reg_core.u_clock_gate``
     - ``fib_reg_core.sv:88``: ``req_sync || core_busy || !rst_n``
     - 0 (0)
     - 0 (0)

No root gate is held open in idle. In the engine ``wake_timer``,
``lkp_q_valid``, ``csr_q_req`` and ``reset_seen`` stay at 0 through the whole
window; the gate opens on ``maint_busy`` only, from ``age_request``
(``fib_age_prescaler.sv:38``, 15 requests) and the sequencer's busy
(``fib_engine_maint_seq.sv:610``) for the age step, about 11 cycles per step.
Each step is one bank operation, so each bank's gate opens for its 3 or 4 of
the 15 steps, about 4 cycles each, through ``s2_mac_valid`` and the later stage
valids. The learn queue, the write credits and the write buffers are empty.
That is aging at its programmed rate, which the requirements count as idle.

The registers that stay clocked have no gate to close:

- ``fib_slice.sv`` connects the ungated ``clk`` to ``u_reset_dist`` (line
  167), ``u_ingress`` (180), ``u_tag_fifo`` (222), every ``g_xbar`` stage (346)
  and ``u_result`` (512), and to the six top macros (209, 544 to 581). The
  register core's gate (``fib_reg_core.sv:90``) is the only top region gate
  in the RTL, where the specification gives every top region one.
- ``flow/slice/config.mk`` (lines 53 to 58) sets ``FIB_CLOCKGATE_MIN_FLOPS``
  to 1000000, so synthesis keeps the top's register enables (``if (valid)``
  on every crossbar, tag FIFO, result and ingress payload register) as
  multiplexers: those registers take a clock edge on every cycle and hold
  their value through the multiplexer.

Changes the figures call for
----------------------------

Every saving here is an estimate from the breakdown above, not a measurement;
each change has to be built and measured with ``make check-idle-power``.

1. **Root gates for the top regions (RTL).** A ``fib_clock_gate`` for the tag
   FIFO, for each crossbar stage, for result assembly with the next-hop and
   multicast macros, and for the ingress with the prefix table, each enabled
   by its region's own work and its pipelined reset, as the register core
   does:

   - tag FIFO: ``push || pop`` and the reset; pointers and entries change on
     nothing else.
   - crossbar stage: the request and response valids coming in
     (``in_req_mac_valid``, ``in_req_trie_valid``, ``in_rsp_mac_valid``,
     ``in_rsp_trie_valid``, ``in_rsp_write_retired``) load the payload; the
     seven valid registers of each stage stay on ``clk`` as the first stage
     that receives a request.
   - result: ``lres_valid``, ``s1_valid`` to ``s3_valid``, ``res_valid`` and
     the table access terms (``tbl_req``, ``table_access_q``,
     ``table_read_q``, ``tbl_done``).
   - ingress: ``hdr_valid``, ``pending``, ``launched``, ``lkp_valid`` and the
     table access terms; the frame counter stays on ``clk``, since it must
     step on every edge to stay in step with the engine's.

   The header input register and the result output register then each sit
   behind one gate, as the specification requires for their clock arrivals.
   In idle these four units hold 11.5 mW (registers and their share of the
   tree). What remains is about 35 registers that stay on ``clk`` (the
   crossbar valids, the ingress frame counter and valids: about 0.1 mW at the
   measured 2.7 uW per register with its clock share), the trunk to the new
   gates (about 0.1 mW), and the delay buffers that the tree builder will add
   to balance the ungated registers against the gated trees (about 0.4 mW, as
   in each partition). Estimated saving: about 10.9 mW in idle, from 15.7 to
   about 4.8 mW. At full load the crossbar, result and ingress gates stay
   open almost every cycle; the tag FIFO's opens on a push or a pop, about two
   cycles in three at the IPv4 rate, which takes an estimated 1.5 to 2 mW off
   full load as well. Estimated ratio: 4.8 mW over 51.6 to 52.1 mW, about 9%.

   A root gate's enable must arrive ahead of the clock at the gate, which is
   earlier than at the registers by the gated tree's insertion delay; the
   crossbar request and the ingress header paths lose that much, and flat
   timing has to show that they still close. As a side effect the six top
   macros, whose clock pins now run in idle (18.9 mW of macro power, outside
   the standard-cell figure), would be clocked only with their region.

2. **Frame fan-out in the engine (RTL).** The engine's gated logic can take
   ``frame`` and ``frame_next`` through a mask with the root gate's enable
   (``gate_enable``), so that the decode nets stand still while the gate is
   closed. The masked values are only wrong in cycles whose edge the gate
   does not pass; anything that the ungated side reads from that logic has to
   be checked first. Estimated saving: about 0.7 mW of the 0.80 mW in idle.

3. **Delay chains on the partitions' ungated branches (clock tree, not
   RTL).** 1.71 mW of ``BUFx12f`` delay buffers run in idle to align the few
   ungated sinks of each partition with its root-gated tree. A delay cell
   from a small buffer, or letting those few sinks arrive early with their
   hold paths repaired, would cut most of it. Estimated saving: about 1.2 to
   1.5 mW in idle and the same at full load.

4. **The check's activity (measurement, not RTL).** ``--trace-underscore`` in
   the check's Verilator command annotates every net; the figure falls from
   30.9% to 29.2% with no design change.

With the first three, idle would be an estimated 2.6 to 2.9 mW against about
50.5 mW at full load, 5 to 6%. The first change alone brings the ratio under
the 15% limit; the other two add margin.

Measured after the change
-------------------------

The top regions got their root gates at commit 9108b65 (the first change
above, with the header input register, its pending flag, the crossbar
stages' valid registers and the result output register on the ungated clock;
``doc/spec.rst``, Clocks), and ``make check-idle-power`` annotates every net.
The second and third changes were not made. On the gated top's sign-off
netlists (the first sign-off run of that top, with the engine's and the
banks' netlists unchanged), the same workload and windows:

.. list-table:: Standard-cell power, mW, TT
   :header-rows: 1

   * - Window
     - Sequential
     - Combinational
     - Clock
     - Total
   * - full load
     - 20.5
     - 9.83
     - 20.0
     - 50.0
   * - idle
     - 1.01
     - 1.15
     - 3.80
     - 5.90

Idle is 11.8% of full load (limit 15%): ``PASS check-idle-power``. The macros
draw 24.7 mW in idle against 154 mW at full load, outside the standard-cell
figure; the top's SRAMs stay on the ungated clock.

Window times
------------

Each window is written with its times counted from its own start (``split_vcd`` in
``scripts/check_idle_power.py``). With the dump's own times kept, OpenSTA's ``read_vcd``
read a duty above 1 on nets held high through a window that starts late in the dump: on
the top signed off at commit 0dc7ab6 every pin of the five-input AND ``_18702_`` in each
bank read a duty of 4.646, which is the idle window's end time over its length, and the
cell's state-dependent leakage came to 0.36 mW a bank. The idle window then read 2.16 mW
of combinational leakage against 0.32 mW, and the check 14.9% in place of 11.8%. With
the windows counted from zero the same pins read 1.000. The check's OpenSTA session now
counts the pins with a duty above 1 after ``read_vcd`` and fails on any
(``DUTY_ABOVE_ONE`` in ``sta_full.log`` and ``sta_idle.log``). On the idle window of the run
below with the dump's times put back, that count was 3,243 pins (the first ``_38669_/Y`` at
4.646).

On the top signed off at commit f87abef (``runs/fib_slice/power/``), the same workload
and windows:

.. list-table:: Standard-cell power, mW, TT, sign-off netlists of commit f87abef
   :header-rows: 1

   * - Window
     - Sequential
     - Combinational
     - Clock
     - Total
   * - full load
     - 20.5
     - 10.2
     - 20.0
     - 50.0
   * - idle
     - 1.01
     - 1.15
     - 3.73
     - 5.90

Idle is 11.8% of full load: ``PASS check-idle-power``, no pin with a duty above 1 in
either window.

On the top of commit 55922f1, whose clock cells changed flavour for the clock alignment
across the levels, with the rebuilt bank (sign-off runs of that landing,
``runs/fib_slice/power/``), the same workload and windows:

.. list-table:: Standard-cell power, mW, TT, sign-off netlists of commit 55922f1
   :header-rows: 1

   * - Window
     - Sequential
     - Combinational
     - Clock
     - Total
   * - full load
     - 20.5
     - 10.2
     - 20.4
     - 51.0
   * - idle
     - 1.01
     - 1.15
     - 3.69
     - 5.80

Idle is 11.4% of full load: ``PASS check-idle-power``, no pin with a duty above 1 in
either window. The clock network's full-load power rose by 0.4 mW with the slower
flavours of the alignment; its idle power fell by 0.04 mW.
