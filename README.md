# Alfonsino-FIB

Alfonsino-FIB is the ingress L2/L3 forwarding lookup slice of a campus switch
ASIC, built in ASAP7 at 1.125 GHz. For every parsed header it looks up the
destination and source MAC addresses in a four-way cuckoo hash table, learns
and ages stations in hardware, and finds the longest matching IPv4 or IPv6
prefix in a stride-4 tree-bitmap trie. It returns one 192-bit result per header,
in order, at a fixed latency of 120 cycles from launch. One top (`fib_slice`),
one engine partition (`fib_engine`) and four copies of one bank partition
(`fib_bank`) hold 48 SRAM macros.

![fib_slice layout](runs/fib_slice/layout.png)

The top's final layout (`make slice-final slice-eco slice-eco-setup
slice-eco-slew slice-eco-flavour` on the inputs of commit 0dc7ab6, the top
taken from its floorplan with the synthesis of commit 9108b65, then `make
slice-eco-skew` at commit f87abef, which changes flavours only; partitions
drawn as blocks). The bank's and the engine's are
`runs/fib_bank/layout.png` and `runs/fib_engine/layout.png`.

## Status

**Every level is signed off (SIGNOFF PASS): `fib_bank`, `fib_engine` and
the top, `fib_slice`, whose reset pipeline is now in the scan chains. Flat
timing across the levels passes in both modes at SS and FF. RTL freeze is
declared at commit 9108b65. One of the project's own measurements fails:
the port registers' clock arrival across the levels (113.7 ps of spread at
SS against 30 ps of the mean), listed below and in `signoff/pending`.**

- `fib_bank`: **SIGNOFF PASS** (27 checks), run again at commit 1bc2b1b with
  its bench's new response checks (`runs/fib_bank/signoff.rst`; setup
  +26.3 ps, hold +4.0 ps, IR drop 0.19%).
- `fib_engine`: **SIGNOFF PASS** (27 checks) at commit b682a80
  (`runs/fib_engine/signoff.rst`). The move chains' victim order is
  specified (`doc/interface.rst`, Learning, step 5) and checked by the case
  `victim_order` in `+test=learning`: mutants 26 of 30
  (`runs/fib_engine/mutants.rst`). Setup +7.7 ps, hold +2.4 ps, IR drop
  0.76%.
- `fib_slice`: **SIGNOFF PASS** (29 checks) on the inputs of commit
  f87abef (`runs/fib_slice/signoff.rst`): setup +6.5 ps at SS, hold +4.4 ps
  at FF, port skew 37.8 ps at SS against 44.4 ps, clock-pin slew 51.8 ps, IR
  drop 1.63% (VDD; VSS 1.48%), LVS, DRC, equivalence, gate simulation,
  coverage, mutants, and `levels` over the two partitions' records. The top
  was taken from its floorplan at commit 0dc7ab6 with every flop but the four
  of the two reset synchronizers in the scan chains (`make
  check-floorplan-slice` PASS); that run failed sign-off on setup (-9.0 ps)
  and port skew (44.9 ps). A last flavour round on its routing (`make
  slice-eco-skew`, no wire changed) closed both: the ECO's port-skew step now
  takes the mean arrival of all the clock's registers, as sign-off does, and
  the setup path that no data-path flavour could mend got a later capture
  and an earlier launch leaf clock buffer (`runs/fib_slice/log.rst`, last
  entry).
- The project's own measurements on these runs: flat timing (func SS setup
  +6.5 ps, hold +6.0 ps; FF hold +4.0 ps; every partition edge met), idle
  power (11.8%), SLVT share, IR across levels, channels, utilization, the
  floorplan and scan checks, scan shift, four-state and bank-latency checks
  pass; port-register clock arrival across the levels fails (see Open).

Every open item, with its figure and cause, is in `signoff/pending`.

| Target | Required | Measured | Source |
|---|---|---|---|
| IPv4 lookup rate | 3 cycles per lookup | 3.000 | bench `+test=workload` in the top's sign-off run (this landing) |
| IPv6 lookup rate | 6 cycles per lookup | 6.000 | same run |
| Latency | fixed from launch | 120 cycles, every header | same run (`launch_to_result`) |
| Bank access | 7 cycles, every bank | 7 cycles for all four banks, MAC and both trie memories, on the RTL and on the final netlists | `make check-bank-latency` (this landing) |
| Bank setup and hold, SS/TT/FF, both modes | slack >= 0 | met at every corner and mode (setup +26.3 ps, hold +4.0 ps) | bank `signoff run`, SIGNOFF PASS (commit b682a80, `runs/fib_bank/signoff.rst`) |
| Bank clock-pin slew at TT | at most 60 ps | 41.2 ps | same run |
| Bank DRC, LVS, routing, equivalence, gate simulation, mutants | clean | pass | same run |
| Bank utilization | 53% at start | 52.6% placed, 54.3% final | `make check-floorplan`, `make check-utilization` (this landing) |
| Engine setup and hold, SS/TT/FF, both modes | slack >= 0 | met (setup +7.7 ps, hold +2.4 ps) | engine `signoff run`, SIGNOFF PASS (commit b682a80, `runs/fib_engine/signoff.rst`) |
| Engine clock-pin slew at TT | at most 60 ps | 35.5 ps | same run |
| Engine DRC, LVS, routing, equivalence, gate simulation, IR drop | clean; IR at most 1.0% | pass; IR 0.76% | same run |
| Engine utilization | 55% at start | 56.4% placed, 60.3% final | `make check-floorplan`, `make check-utilization` (this landing) |
| Top setup and hold on the partitions' views, SS/TT/FF, both modes | slack >= 0 | met (setup +6.5 ps at SS, hold +4.4 ps at FF) | top `signoff run`, SIGNOFF PASS (commit f87abef, `runs/fib_slice/signoff.rst`) |
| Top DRC, LVS, routing, equivalence, gate simulation | clean | pass | same run |
| Top clock-pin slew at TT | at most 60 ps | 51.8 ps | same run |
| Top port skew | within 5% of the period (44.4 ps) | 37.8 ps at SS, 30.4 ps at TT, 26.9 ps at FF | same run |
| Top slew | at most 320 ps; partition inputs at most 60 ps (their views) | met at every corner | same run |
| Static IR drop, top | at most 2.0% | VDD 1.63%, VSS 1.48% | same run |
| Static IR drop, partitions | 1.0% each | bank 0.19%, engine 0.76% | bank and engine `signoff run` |
| Static IR drop, levels added | at most 3% per rail | VDD 2.35%, VSS 2.24% (top plus the worst partition) | `make check-ir-levels` (this landing) |
| Idle standard-cell power | at most 15% of full load | 11.8% (5.9 mW against 50.0 mW at TT) | `make check-idle-power` on the three sign-off netlists of commit f87abef, `runs/fib_slice/power/`, `doc/idle_power.rst` |
| Flat timing across levels | slack >= 0 | met: func SS setup +6.5 ps, hold +6.0 ps; FF hold +4.0 ps; into and out of every partition setup +29.1 ps at worst (out of `u_engine`); shift: hold SS +13.8 ps, FF +6.0 ps | `make check-flat-timing` on the three sign-off runs (commit f87abef), `runs/fib_slice/flat/` |
| Port-register clock arrival across levels | within 30 ps of the mean | **not met**: spread 113.7 ps at SS, 99.8 ps at FF | `make check-clock-levels` on the three sign-off runs (commit f87abef) |
| Engine's own benches (`tb/engine/`) | every run passes | 3 of 3 runs pass on the RTL (`fib_engine_tb`, with and without `+maint`, and `fib_engine_maint_tb`) | `make check-engine-benches` (commit f6cb111) |
| Four-state reset check | no unknown control output after reset | 0 unknown samples on the RTL and on the final netlists of all levels | `make check-xprop` (this landing) |
| Scan shift, every chain | pattern out of every chain, every scan flop on one | bank 8 of 8, engine 8 of 8, top 48 of 48 chains (27,277 flops through all final netlists; the top's 26 reset pipeline flops now among them) | `make check-scan-shift` (this landing) |
| Write buffer | depth 8 to 24 | 16; the engine's schedule holds at most 2 entries a bank; the bank's own bench fills all 16 | `runs/fib_bank/mutants.rst` |
| SLVT share | at most 32% | 12.7% of 139,812 cells over all levels (four banks counted) | `make check-slvt` (this landing) |
| Channels between partitions | at most 12 um | 11.88 um (every gap between two partitions); the 32.26 um strips between two banks and the die edge beside the prefix table are listed, not held to the limit | `make check-channels` |
| Mutants, top | 85% of 30, 70% of 20 | 30 of 30, 16 of 20 | top `signoff run` |
| Mutants, bank | 85% of 30, 70% of 20 | 30 of 30, 16 of 20 | bank `signoff run` (top bench and the bank's extra bench) |
| Mutants, engine | 85% of 30, 70% of 20 | 26 of 30, 15 of 20 | engine `signoff run` (commit b682a80) |
| Coverage | 90% lines and branches | 99.8% lines, 99.5% branches (top); 100% (bank) | `signoff --only coverage` in each run |

### Size

| Level | Estimate (cells) | Synthesized | Source |
|---|---|---|---|
| `fib_bank` (one copy) | 20,000 | 16,112 | bank `signoff run` |
| `fib_engine` | 20,000 | 33,080 | `build/flow/fib_engine` synthesis report (`synth_stat.txt`) |
| `fib_slice` own logic | 13,000 | 23,205 (22,912 before the region gates) | `build/flow/fib_slice` synthesis report (`synth_stat.txt`, this landing) |

`WB_DEPTH` stays at 16. The bank is below its estimate, and the engine is well
above it: the trie lanes' walk state and the maintenance sequencer's registers
take most of its 7,900 flops. Nothing was padded or cut to meet an estimate.

### RTL freeze

RTL freeze is declared at commit 9108b65, the top regions' root clock gates,
which the idle power measurement called for. From then on an RTL change needs
a reason from a report, a review or a failing test, named in its commit. The
outlines were not refitted to the measured utilization (bank 52.6% placed
against 53%, engine 56.4% against 55%, `make check-floorplan`): that needs
every level's flow again, and stays open. No RTL changed in this landing.

### Open

- The top's ECO stages ran in two steps of history: the stages up to the
  slew ECO before the hold uncertainty at the partitions' clock pins was
  added to their scripts, the last flavour round at commit 0dc7ab6 and the
  clock flavour round at commit f87abef. A run of `make signoff` from this
  checkout uses the hold uncertainty in every ECO stage and runs the clock
  flavour's steps in both flavour rounds, so its top will not repeat the
  landed one exactly.
- The ECO that routes only the changed nets stops in detailed routing's pin
  access (DRT-1231, the SE pin of
  `g_xbar[3].u_stage.out_rsp_trie_node1[49]`, under the bank response bits'
  M3 wires), so the ECO stages that add cells route every signal net again
  (about 45 minutes each); each such routing moved the long top wires'
  delays by 20 to 40 ps.
- The idle power check misread its windows until this landing: with the
  dump's own times, OpenSTA read a duty of 4.6 on nets held high through the
  idle window, and the combinational leakage rose to 2.16 mW (14.9% in place
  of 11.8%). The windows now count from zero, and the check fails on any
  duty above 1 (`doc/idle_power.rst`, Window times).
- Port-register clock arrivals across the levels spread over 113.7 ps at SS
  and 99.8 ps at FF (bound 30 ps of the mean): the engine's port registers
  sit earliest, the crossbar stages behind their gates latest; the spread
  inside each level is its own tree's. Traced from the sign-off netlists
  and parasitics at SS: the tree builder put 5, 8, 9 and 10 delay buffers
  ahead of the four crossbar stages' gates (stage means 562, 576, 604 and
  619 ps; `flow/slice/cts_post.tcl` delays a gate only when it leads the
  other registers), and the 28 ungated crossbar valid registers hang on far
  leaves of the top's main tree (up to 651 ps); the engine's latency from
  its clock pin to its port registers is 349 ps against the bank's 408.5 ps,
  so it lands about 30 ps early; the bank's port registers spread 40 ps
  under their enable gates, which the tree builder matches in steps of one
  delay buffer, and the engine's 49 ps come from its leaf stage. A balance
  of the bank's port-register branches (delay buffers added ahead of early
  gates or taken out ahead of late ones, flavour changes) was tried at the
  bank's tree stage only (placement parasitics, not routed, not in the
  flow): its spread fell from 40.4 to 14.5 ps at SS and from 38.1 to
  19.9 ps at FF, with 17 more hold buffers; that bank, built with its SRAM
  clock chains past 40 um as well, routed and signed off outside the landed
  flow (SIGNOFF PASS, clock-pin slew 39.5 ps), kept it: its 424 crossbar
  port registers spread over 21.7 ps at SS against 46.0 ps on the landed
  bank. The same balance on every
  register branch of the engine took its spread from 49.7 to 30.1 ps at the
  tree stage, but not after routing: the engine so built, routed and signed
  off (SIGNOFF PASS, outside the landed flow) had its 1,391 crossbar port
  registers spread over 51.8 ps at SS, against 43.1 ps on the landed engine,
  since the tree stage's estimates do not predict the routed clock wires
  that closely. Leaf buffers' flavours moved in the flavour ECO on the
  extracted wires, toward a 10 ps window round those registers' mean, took
  the same spread from 58.2 to 32.6 ps in the ECO's own figures (its worst
  hold then -0.6 ps), with no wire changed. An alignment of the top's groups after its tree (the top's own
  registers, each crossbar stage, each bank pair and the engine, the last
  three through their clock pins and the latency that the partitions' views
  would record) was tried on the top's tree stage: with the south banks'
  trunk straight over the engine, the group means came within 14 ps of one
  another at that stage, but after routing, in the same measurement as
  `make check-clock-levels` on the top's and the partitions' own final
  netlists, they spread over 207.9 ps at SS: the crossbar stages' ungated
  registers, hung on one buffer beside each gate, came 110 to 150 ps early
  (the buffer stood in for the gate alone, not for its subtree), and the
  tree stage's estimates put the top's clock 30 to 50 ps late against the
  partitions. Made again on the extracted wires in the top's ECO, with the
  partitions' latency taken from their views, the alignment left 118.7 ps
  at SS and 62.1 ps at FF after the routing again: flat timing put the
  crossbar stages 44 to 62 ps after the banks where the ECO's session saw
  them within 24 ps, and the top's timing broke as its tree moved against
  the partitions. None of this is in the landed flow; closing the item needs
  the alignment measured in flat timing, the engine's crossbar registers
  balanced on its extracted wires, the crossbar's setup and hold repaired
  after the alignment, and every level's tree built again.
- The outlines were not refitted to the measured utilization (see RTL
  freeze).
- The SRAM clock buffers of the tree stage stand beside a register leaf's
  driver, up to 101 um from the SRAM's clock pin in the bank; the top's ECO
  repair moves them beside the pin, the partitions' flavour ECO does not.
  The landed bank was built before `flow/scripts/macro_clock_pins.tcl` took
  every register leaf before any SRAM buffer joined the tree. A bank built
  again from this checkout's scripts (its tree, routing and flavour ECO, run
  outside the landed flow) left two SRAM clock pins at 81 and 103 ps of slew
  at SS, which would fail the bank's 60 ps clock-pin limit at TT, so a `make
  signoff` from this checkout is not expected to reproduce the bank's pass
  until the buffers stand at the pins (a chain past 40 um is being tried).
- The bank's and the engine's ECO stages were not run again after
  `flow/scripts/eco.tcl` gained its clock-pin step; their register clock pins
  are at most 41.2 and 35.5 ps at TT at sign-off, under the step's limit.
- `make` follows dates; `scripts/stage_inputs.py` keeps unchanged inputs old
  after a new checkout. The bank and the top still keep stage settings in the
  configuration that the floorplan reads.
- Testbench weaknesses: the victim order of move chains is checked exactly
  only by the walk cases at the end of `+test=learning`, which follow the
  first-victim way from a core reset; the earlier chain cases of
  `+test=learning` and the move ahead of the sweep in `+test=aging` do not
  count the chains before them, so they check only the outcome (no failed
  insert, `MOVES`, every key once among its candidates); the engine's own
  benches under `tb/engine/` run only in `make check-engine-benches`, not in
  CI or sign-off (as an extra bench of the engine's sign-off they do not
  build: they read the engine's internal signals); `MAC_CMD` across a core
  reset is not covered by the reset cases;
  the bank bench's check that the response key and data hold between reading
  responses (now compared with the model's last reading response too, with a
  directed case of writes and `NOP`s after reads) fails on a key register
  that changes at a write's response and on a read register loaded at every
  operation; a variant that loads both response registers at every response
  passes, as it is equal to the RTL at the ports wherever the partition
  specification defines them (a SymbiYosys proof on a copy outside the
  checkout, not committed), and differs only in the window after a reset
  that the specification leaves undefined (`runs/fib_bank/mutants.rst`).
- A clock-gate enable taken straight from the `hdr_valid` port failed every
  bench run in Verilator (the enable, driven by the bench at the falling
  edge, read 0 at the next rising edge); every gate enable now comes from
  registers, and no bench case covers a port-driven gate enable.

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
| `make signoff` | every level from a clean checkout to GDS, then `signoff` on each level and the project's own checks (hours) |
| `make checks` | the project's own checks on what is built |

`build/` holds everything that is generated; it is never committed.
