# Alfonsino-FIB

Alfonsino-FIB is the ingress L2/L3 forwarding lookup slice of a campus switch
ASIC, built in ASAP7 at 1.125 GHz. For every parsed header it looks up the
destination and source MAC addresses in a four-way cuckoo hash table, learns
and ages stations in hardware, and finds the longest matching IPv4 or IPv6
prefix in a stride-4 tree-bitmap trie. It returns one 192-bit result per header,
in order, at a fixed latency of 121 cycles from launch. One top (`fib_slice`),
one engine partition (`fib_engine`) and four copies of one bank partition
(`fib_bank`) hold 48 SRAM macros.

![fib_slice layout](runs/fib_slice/layout.png)

The top's layout of its previous build (`make slice-eco-levels-flavour` on the
inputs of commit e45cc6d; partitions drawn as blocks, the tag FIFO's box east
of the engine); that build's databases were lost with its machine.
The bank's and the engine's are `runs/fib_bank/layout.png` and
`runs/fib_engine/layout.png`.

## Status

**Not signed off.** No top of the landed RTL is signed off yet. The build
folder was lost with its machine four times (after commits ab40e0e, dd15887,
b59058c and c95d12e); `make signoff` goes on where it stopped while the
folder lasts (`scripts/stage_run.py`, commit 5151f75). The run of this
landing started from an empty build folder in a clean checkout of c95d12e
and went on in clean checkouts of 2b99dc4, 750fa6b and 6c01d2f with the same
build folder, each skipping the stages that had run on the same inputs
(`runs/fib_slice/log.rst`, last entry):

- `fib_bank`: **SIGNOFF PASS** (28 checks, `runs/fib_bank/signoff.rst`, last
  record): setup +61.6 ps, hold +1.7 ps, clock-pin slew 46.7 ps at TT, port
  skew 18.5 / 21.7 / 25.5 ps at SS / TT / FF, IR drop 0.23%; every recorded
  figure equal to the run of 5151f75.
- `fib_engine`: **SIGNOFF PASS** (28 checks, `runs/fib_engine/signoff.rst`,
  last record), after the new flavour round `make engine-eco-skew`
  (commit 6c01d2f): setup +9.8 ps at SS (on `rst_n`), hold +4.0 ps at FF,
  port skew 35.5 / 39.6 / 43.4 ps at SS / TT / FF, clock-pin slew 38.1 ps,
  IR drop 0.76%. The same engine before that round failed sign-off's port
  skew at FF (44.7 ps, setup +2.8 ps). Its setup repair kept 10 ps at global
  route (+10.1 ps), and the routed wires read -17.6 ps before the first
  flavour ECO, so the margin that holds is the one the flavour round keeps on
  the routed wires (10 ps) (`runs/fib_engine/log.rst`, last entry).
- `fib_slice`: its chain runs on the views of that engine. `slice-from-cts`
  finished (48 min at 13 threads: global route without overflow, detailed
  route to 0 violations), then `slice-eco`, `slice-eco-clock`,
  `slice-eco-setup`, `slice-eco-slew` and `slice-eco-flavour` (the flow's
  finish report then read setup -9.1 ps); `slice-eco-skew` was running when
  this was written, and the stages after it (`slice-eco-slew-last` to
  `slice-eco-levels-flavour`), its abstract, its sign-off, the hand-off views
  and the project's own checks that read the top have not run on it. An earlier start of `slice-eco` on
  the engine that failed stopped in its global route (8 overflows after 15
  extra iterations, GRT-0116); the top now takes up to 30 (commit 750fa6b).

The top's figures below are those of the build signed off at commit e9d041a
(on an earlier engine), whose databases no longer exist; on that build one
of the project's own checks failed (clock arrival across the levels, in
`signoff/pending`). Figures of the bank's and the engine's rows are from this
run.
The engine's RTL changed after RTL freeze (commit 7a686b8: a `MAC_CMD` access
waits for a running invalidate sweep, and an invalidate refused at a full learn
queue no longer counts as a dropped learn event), and every level is built
again from a clean checkout after it.

- The project's own checks on the previous build's three levels: **clock
  arrival across the levels fails** (the port registers spread over 96.8 ps
  at SS and 93.4 ps at FF, 101 and 150 of them outside 44.4 ps of the mean,
  after the clock alignment stage). Flat timing across the levels passes in
  both modes at SS and FF (func SS setup +4.2 ps, hold +14.7 ps; func FF hold
  +0.4 ps). Floorplan, scan shift (8, 8 and 48 chains, 27,277 flops),
  four-state and bank-latency checks, SLVT share (12.4% of 143,244 cells),
  utilization (bank 54.1%, engine 60.7%, top 71.6% final), channels
  (11.88 um), idle power (11.6%, 5.9 mW against 51.0 mW at TT), IR drop
  across the levels (2.35%), the engine's own benches and the checks'
  self-test pass.
- `check-floorplan` of all three levels, `check-scan-shift` of the bank and
  the engine, `check-channels`, `check-engine-benches` and `check-selftest`
  passed on the levels built at dd15887 (no level of that build remains).
  CI's `.ci/run` (`make test`) passed on a clean clone of 1c1b12e with an
  empty HOME (22 min 46 s, beside the engine's ECO stage); it has not run on
  the commits after it, which change the records, the README,
  `signoff/pending`, the Makefile's sign-off chain and flow stages after
  placement (the engine's repair margin and flavour round, the top's global
  route), none of which `make test` runs.

`signoff/pending` lists the failing own check with its figures.

"Previous build" in the table is the build of all three levels signed off
at commit e9d041a, lost with its machine.

| Target | Required | Measured | Source |
|---|---|---|---|
| IPv4 lookup rate | 3 cycles per lookup | 3.000 | bench `+test=workload` in the top's sign-off run (previous build); the same in the bank's and the engine's sign-off runs of this run |
| IPv6 lookup rate | 6 cycles per lookup | 6.000 | same run |
| Latency | fixed from launch | 121 cycles, every header, from the launch edge to the edge that samples `res_valid`; the bench's `launch_to_result` is 120, as it counts from the launch edge to the edge that raises `res_valid`, one edge earlier | same run (`launch_to_result`) |
| Bank access | 7 cycles, every bank | 7 cycles for all four banks, MAC and both trie memories, on the RTL and on the final netlists | `make check-bank-latency` (previous build) |
| Bank setup and hold, SS/TT/FF, both modes | slack >= 0 | met at every corner and mode (setup +61.6 ps, hold +1.7 ps) | bank `signoff run` in `make signoff` of c95d12e (run in the checkout of 2b99dc4), SIGNOFF PASS (`runs/fib_bank/signoff.rst`, last record) |
| Bank clock-pin slew at TT | at most 60 ps | 46.7 ps | same run |
| Bank DRC, LVS, routing, equivalence, gate simulation, mutants | clean | pass | same run |
| Bank utilization | 53% at start | 52.7% placed (dd15887); 54.5% final by sign-off's count | `make check-floorplan` at dd15887; bank `signoff run` of this run |
| Engine setup and hold, SS/TT/FF, both modes | slack >= 0 | met at every corner and mode: setup +9.8 ps at func SS (`rst_n` into `u_maint.u_regs.u_ecc_corrected.value[22]`), hold +4.0 ps at FF | engine `signoff run` in the checkout of 6c01d2f, SIGNOFF PASS (`runs/fib_engine/signoff.rst`, last record) |
| Engine clock-pin slew at TT | at most 60 ps | 38.1 ps; port skew 35.5 / 39.6 / 43.4 ps at SS / TT / FF (window 44.4 ps) | same run |
| Engine DRC, LVS, routing, equivalence, gate simulation, IR drop | clean; IR at most 1.0% | pass; IR 0.76% | same run |
| Engine utilization | 55% at start | 56.3% placed (dd15887); 61.1% final by sign-off's count | `make check-floorplan` at dd15887; engine `signoff run` of this run |
| Top setup and hold on the partitions' views, SS/TT/FF, both modes | slack >= 0 | met: setup +19.8 ps at SS (`u_engine/csr_ack` into `u_reg_core.core_rdata[22]`), hold +5.7 ps at FF | top `signoff run` of the previous build, SIGNOFF PASS (`runs/fib_slice/signoff.rst`, last record) |
| Top DRC, LVS, routing, equivalence, gate simulation | clean | pass | same run |
| Top clock-pin slew at TT | at most 60 ps | 51.8 ps (`u_ingress.header[123]`); 130.4 ps before the clock ECO stage | same run |
| Top port skew | within 5% of the period (44.4 ps) | 30.0 ps at SS (`u_result.res_data[102]`), 27.2 ps at TT and 36.6 ps at FF (`u_result.s1_nh[5]`) | same run |
| Top slew | at most 320 ps; partition inputs at most 60 ps (their views) | met at every corner (193 pins over before the setup and slew ECO stages) | same run |
| Static IR drop, top | at most 2.0% | VDD 1.63%, VSS 1.48% | same run |
| Static IR drop, partitions | 1.0% each | bank 0.23%, engine 0.76% | bank and engine `signoff run` of this run |
| Static IR drop, levels added | at most 3% per rail | 2.35% on the worse rail (top plus the worst partition) | `make check-ir-levels` (previous build) |
| Idle standard-cell power | at most 15% of full load | 11.6% (5.9 mW against 51.0 mW at TT) | `make check-idle-power` on the three sign-off netlists of the previous build |
| Flat timing across levels | slack >= 0 | met: func SS setup +4.2 ps (inside the engine; into the engine +10.8 ps), hold +14.7 ps; func FF hold +0.4 ps (inside the engine); shift: hold SS +23.1 ps, FF +8.3 ps | `make check-flat-timing` on the three sign-off runs of the previous build |
| Port-register clock arrival across levels | within 5% of the period (44.4 ps) of the mean, as sign-off's port-register window | **not met**: spread 96.8 ps at SS and 93.4 ps at FF, 101 and 150 port registers outside the window, after `make slice-eco-levels` (119.3 and 100.6 ps before it) | `make check-clock-levels` on the three sign-off runs of the previous build |
| Engine's own benches (`tb/engine/`) | every run passes | 3 of 3 runs pass on the RTL (`fib_engine_tb`, with and without `+maint`, and `fib_engine_maint_tb`) | `make check-engine-benches` (this landing) |
| Four-state reset check | no unknown control output after reset | 0 unknown samples on the RTL and on the final netlists of all levels | `make check-xprop` (previous build) |
| Scan shift, every chain | pattern out of every chain, every scan flop on one | bank 8 of 8, engine 8 of 8, top 48 of 48 chains (27,277 flops through all final netlists) | `make check-scan-shift` (previous build) |
| Write buffer | depth 8 to 24 | 16; the engine's schedule holds at most 2 entries a bank; `WB_PEAK` peaks at 3 in the learning bursts, as it counts a write's credit from its issue to its retire response, which also spans the crossbar and bank stages before the buffer and the response after it; the bank's own bench fills all 16 | `runs/fib_bank/mutants.rst`; bench `+test=learning` in the top's sign-off run (`wb_peak`) |
| SLVT share | at most 32% | 12.4% of 143,244 cells over all levels (four banks counted) | `make check-slvt` (previous build) |
| Channels between partitions | at most 12 um | 11.88 um (every gap between two partitions); the 32.26 um strips between two banks and the die edge beside the prefix table are listed, not held to the limit | `make check-channels` (previous build, the top's placed database) |
| Top outline | rectangle near 1.3:1 | **miss**: 442.58 x 277.56 um, 1.59:1 (two banks of 199.2 x 82.08 um side by side, `doc/spec.rst`, Floorplan); `make check-floorplan` does not hold the ratio | `flow/slice/outline.tcl` |
| Early constraint checks in CI | `signoff run --early` on every level | bank on its placed database, engine and top on their synthesized netlists (the top's with both partitions as black boxes of their RTL ports) | `make test` |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC of every level | all three levels under `build/views/` (the top's LEF and one Liberty a corner from `make slice-abstract`) | `make views` (previous build) |
| Mutants, top | 85% of 30, 70% of 20 | 30 of 30, 16 of 20 | top `signoff run` (previous build) |
| Mutants, bank | 85% of 30, 70% of 20 | 30 of 30, 16 of 20 | bank `signoff run` of this run (top bench and the bank's extra bench) |
| Mutants, engine | 85% of 30, 70% of 20 | 26 of 30, 15 of 20 | engine `signoff run` of this run |
| Coverage | 90% lines and branches | 99.8% lines, 99.5% branches (top); 100% (bank); 99.7% lines, 99.2% branches (engine) | `signoff --only coverage` in each run (top: previous build; bank and engine: this run) |

### Size

| Level | Estimate (cells) | Synthesized | Source |
|---|---|---|---|
| `fib_bank` (one copy) | 20,000 | 16,063 | bank `signoff run` (this landing) |
| `fib_engine` | 20,000 | 33,085 | engine `signoff run` (this landing) |
| `fib_slice` own logic | 13,000 | 23,205 | `build/flow/fib_slice` synthesis report (`synth_stat.txt`, this landing; the same count as the previous build) |

`WB_DEPTH` stays at 16. The bank is below its estimate, and the engine is well
above it: the trie lanes' walk state and the maintenance sequencer's registers
take most of its 7,900 flops. Nothing was padded or cut to meet an estimate.

### RTL freeze

RTL freeze was declared at commit 9108b65. Commit 7a686b8 then changed two
lines of the engine for two faults that cases at the slice's ports showed: a
`MAC_CMD` access written while the invalidate sweep runs was acknowledged at
once and its insert erased by the sweep, and an invalidate of a double-bit
error refused at a full learn queue counted as a dropped learn event. The
bench run `+test=order` checks both (it fails on the RTL before the change with
40 errors and passes after it). The change went into a new run of every level,
not an ECO on the frozen database, since the build folder held no database
then. The outlines were not refitted to the measured utilization (bank 52.6%
placed against 53%, engine 56.4% against 55%, `make check-floorplan`): the
locked limits now hold both outlines as they are (`die_area_um2` goals).

### Open

- No top of the landed RTL is signed off: on the run of this landing the
  top's chain had passed `slice-eco-flavour` and was in `slice-eco-skew` when
  this was written. Its ECO stages, abstract, sign-off, hand-off views and the
  project's own checks that read it (flat timing, clock arrival across the
  levels, idle power, IR drop across the levels, SLVT share, utilization,
  four-state and bank latency on the final netlists, the top's scan shift)
  have not run on a top of the landed RTL.
- `make signoff` takes longer than one working session on this machine
  (15 cores): from an empty build folder at c95d12e the partitions took
  10 min to their trees, then 58 min (bank) and 1 h 39 min (engine, its
  detailed route 76 min) to their final views; the top's tree and routing
  48 min at 13 threads; the top's ECO stages took about 7 h on an earlier
  rebuild at 8 threads; each partition's sign-off run 56 to 70 min at 2
  cores. It goes on where it stopped only while the build folder lasts; it
  was lost with its machine four times.
- Neither partition's layout is repeatable exactly at a fixed thread count:
  the engine built three times from the same flow inputs at 8 threads
  (fb2f8ba, dd15887, 5151f75) gave 290,076, 290,061 and 290,002 um of wire
  and setup +4.2, +1.9 and -3.2 ps; the bank, equal in every recorded figure
  at fb2f8ba and dd15887, gave hold +1.7 ps at 5151f75 against +3.2 ps. A
  second run of the engine's stages through global route gave the same
  netlist and the same place of every cell after each stage, so the builds
  part in detailed routing or later; those stages were not run twice. The
  bank built again at c95d12e from the same inputs equalled the build of
  5151f75 in every recorded figure; the engine of c95d12e has new inputs (its
  repair margin) and was built once.
- Clock arrival across the levels is not met on the previous build (96.8 ps
  at SS, 93.4 ps at FF, window +/- 44.4 ps of the mean): after the alignment
  stage the engine's earliest port registers at SS (510.6 ps against a mean
  of 561.3 ps) and the south banks' latest at FF (401.5 ps against 348.4 ps)
  bound, with the trunk buffers of those branches at their slowest and
  fastest flavours. The clock trunk stage (`make slice-eco-trunk`, ahead of
  the alignment in `make signoff`) moves the south banks' trunk buffer so
  that its wire runs over the engine on M7, and takes one delay buffer from
  the latest crossbar stage. It ran once on that build, and the alignment
  stage's own flat sessions then read 43.3 ps at SS and 40.5 ps at FF from
  the mean before any flavour change (`runs/fib_slice/log.rst`, "Clock trunk
  ECO ahead of the alignment"); the build was lost before `make check-clock-levels` or sign-off
  read it, so the check stays failed until the rebuilt top passes it.
- Flat timing passed on the previous build with little margin: +4.2 ps at func SS (inside the
  engine) and +0.4 ps of hold at FF (inside the engine); `scan_in[38]` into
  the engine's scan input keeps +10.8 ps. Its 190 um of wire runs on M2 and
  M3, with a long-wire buffer that a slew round put near the far end of the
  router's path (13.6 ps slower); it stays in the layout, and the last slew
  round leaves that step out.
- The previous build's top stages ran as `make signoff` lists them, except that the clock
  flavour round (`slice-eco-skew`) ran twice, with the old setup margin of
  4 ps and then with 30 ps, which the Makefile now gives it, and the
  alignment's search ran once outside its target (its flavour list applied by
  the target's remaining steps); `make signoff` runs each once, so it would
  not repeat this top exactly.
- The previous build's engine was routed on 7 threads and its top on 11 and
  14; `make signoff` pins 8 for the partitions and 13 for the top's stages
  (11 before commit 2b99dc4).
- The top's outline is 1.59:1 against the required 1.3:1 (targets table).
- The partitions' margins are thin: the engine's port skew at FF is 43.4 ps
  against 44.4 ps (it has read 42.4 to 44.7 ps in every build, always on
  `u_result.store[3]` behind one gated branch, whose leaf and the buffer
  that drives it are now at their fastest flavour), its hold +4.0 ps, and the
  bank's hold +1.7 ps, where flat timing has read hold inside a partition 4
  to 6 ps worse than the partition alone. The engine's setup keeps +9.8 ps
  (the flavour round's 10 ps margin on the routed wires).
- The engine's buffer tap ECO (`make engine-eco-tap`, outside `make signoff`;
  it ran in `make signoff` at commits 58d3c8c to 1c1b12e) routes only its
  changed nets; its detailed route stopped in pin access (DRT-1231) on nets it
  had not touched, and after their wires were removed and the router ran
  again in the same session, it ended with 799 violations, which the stage
  did not check.
- Invalidates of double-bit errors share the 32-entry learn queue; one that
  finds the queue full is not kept, and its entry stays until a later lookup
  or learn event finds it again (`doc/interface.rst`, MAC table). In the bench
  run `+test=order` a burst of 64 such lookups, one every 3 cycles, lost 19
  invalidates at the full queue. No structure keeps every invalidate of a
  sustained burst.
- The ECO that routes only the changed nets stopped in detailed routing's pin
  access on the previous top (DRT-1231), so the top's ECO stages that add
  cells route every signal net again.
- `make` follows dates; `scripts/stage_inputs.py` keeps unchanged inputs old
  after a new checkout, and `scripts/stage_run.py` stamps the stages that make
  would run again by their inputs' content. A stage's recipe in `flow/*.mk`
  counts among the inputs of every stage of its level, and a top stage's
  inputs are all of `rtl/` and `flow/`, so a change of one top script runs
  the top's chain again from its tree.
- Testbench weaknesses: `+test=order` assumes that the engine takes less than
  one invalidate every 3 cycles (it fails, saying the case was not reached, if
  a burst loses none), places its keys ahead of the sweep from an assumed sweep
  rate of about 3 cycles an index without measuring where the sweep is, holds
  `LQ_PEAK` only to 32 when an event was lost, and bounds the acknowledge of a
  `MAC_CMD` during a sweep by the bench's own measured sweep length (the
  specification gives no bound while a sweep runs); its new source addresses
  never have a damaged entry among their candidates. The victim order of move
  chains is checked exactly only by the walk cases at the end of
  `+test=learning`; the engine's own benches under `tb/engine/` run only in
  `make check-engine-benches`; `MAC_CMD` across a core reset is not covered
  by the reset cases; the bank bench's check that the response key
  and data hold between reading responses fails on the RTL and passes on a
  variant equal to it at the ports (`runs/fib_bank/mutants.rst`); no bench
  case covers a clock-gate enable taken straight from a port (every gate
  enable comes from registers, since one from `hdr_valid` failed every bench
  run in Verilator).

## Documents

The specification is under `doc/`: `spec.rst` (the plan: levels, throughput,
clocks, resets, floorplan, budgets), `interface.rst` (ports, formats,
registers and behaviour, from which the testbench is written),
`partitions.rst`, `engine.rst`, `design_review.rst` and `integration.rst`.
Run records, layout pictures and report excerpts are under `runs/`.

## Building and checking

The tools are those of the machine: OpenROAD-flow-scripts in `$FLOW_HOME`
with its ASAP7 platform, Yosys, OpenROAD, Verilator, Icarus Verilog, KLayout,
and the sign-off command `signoff`, which is the project's sign-off. Only a
`signoff` verdict of SIGNOFF PASS counts as signed off.

| Command | What it does |
|---|---|
| `make test` | CI's checks: lock, design, testbench and mutants on the RTL; the bank through placement; early constraint checks on every level; floorplan, scan, four-state and bank-latency checks |
| `make signoff` | every level from a clean checkout to GDS, then `signoff` on each level (with `--record`) and the project's own checks (hours); run again with the same build folder, it goes on where it stopped (`scripts/stage_run.py`); needs `rsync` |
| `make checks` | the project's own checks on what is built |
| `make views` | collects each level's hand-off views (GDS, LEF, Liberty per corner, netlist, SPEF, SDC) under `build/views/`; fails naming what is missing (the top's LEF and Liberty come from `make slice-abstract`) |

`build/` holds everything that is generated; it is never committed.
