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

The top's final layout (this landing's run, `make slice-eco` at commit
b9e4752 on the top taken from synthesis at commit 9108b65; partitions drawn
as blocks). The bank's and the engine's are `runs/fib_bank/layout.png` and
`runs/fib_engine/layout.png`.

## Status

**`fib_bank` is signed off. `fib_engine` and `fib_slice` are not: every level
is routed to GDS with a complete sign-off run, and the open items are listed
below and in `signoff/pending`. RTL freeze is declared at commit 9108b65.**

- `fib_bank`: **SIGNOFF PASS** (27 checks), run again at commit b9e4752 with
  the top's new RTL and bench (`runs/fib_bank/signoff.rst`).
- `fib_engine`: **SIGNOFF OPEN** in its recorded run at commit fac3b8c
  (`runs/fib_engine/signoff.rst`): every check passed but `mutants` (25 of 30,
  85% needed). With the move chains' victim order now specified and checked,
  the mutants item passes alone (26 of 30, `runs/fib_engine/mutants.rst`); the
  whole run with its record is still to be repeated. Setup +7.7 ps, hold
  +2.4 ps, IR drop 0.76%.
- `fib_slice`: the top regions now have their root clock gates (tag FIFO,
  each crossbar stage, ingress, result), which the specification gives them
  and the RTL lacked; taken again from synthesis, routed with 0 violations,
  ECO with 685 hold buffers and the routing again. Its sign-off run
  (`runs/fib_slice/signoff.rst`) passes slack at every corner and mode
  (setup +38.6 ps, hold +2.5 ps), clock-pin slew (45.4 ps), equivalence,
  LVS, DRC, gate simulation, coverage and mutants; open: `electrical` (77
  pins of one 128-load net at up to 383 ps of slew, limit 320), `ir` (VSS
  2.15%, limit 2%) and `levels` (the engine is OPEN).
- The project's own measurements: idle power now passes (11.8%, limit 15%);
  flat timing across the levels and port-register clock arrival across the
  levels fail (see Open).

Every open item, with its figure and cause, is in `signoff/pending`.

| Target | Required | Measured | Source |
|---|---|---|---|
| IPv4 lookup rate | 3 cycles per lookup | 3.000 | bench `+test=workload` in the top's sign-off run (this landing) |
| IPv6 lookup rate | 6 cycles per lookup | 6.000 | same run |
| Latency | fixed from launch | 120 cycles, every header | same run (`launch_to_result`) |
| Bank access | 7 cycles, every bank | 7 cycles for all four banks, MAC and both trie memories, on the RTL and on the final netlists | `make check-bank-latency` (this landing) |
| Bank setup and hold, SS/TT/FF, both modes | slack >= 0 | met at every corner and mode (setup +26.3 ps, hold +4.0 ps) | bank `signoff run`, SIGNOFF PASS (commit b9e4752, `runs/fib_bank/signoff.rst`) |
| Bank clock-pin slew at TT | at most 60 ps | 41.2 ps | same run |
| Bank DRC, LVS, routing, equivalence, gate simulation, mutants | clean | pass | same run |
| Bank utilization | 53% at start | 52.5% at floorplan, 54.3% final | `make check-utilization` |
| Engine setup and hold, SS/TT/FF, both modes | slack >= 0 | met (setup +7.7 ps, hold +2.4 ps) | engine `signoff run`, SIGNOFF OPEN on mutants only (commit fac3b8c, `runs/fib_engine/signoff.rst`) |
| Engine clock-pin slew at TT | at most 60 ps | 35.5 ps | same run |
| Engine DRC, LVS, routing, equivalence, gate simulation, IR drop | clean; IR at most 1.0% | pass; IR 0.76% | same run |
| Engine utilization | 55% at start | 56.0% at floorplan, 60.3% final | `make check-utilization` |
| Top setup and hold on the partitions' views, SS/TT/FF, both modes | slack >= 0 | met (setup +38.6 ps, hold +2.5 ps; 42 of 42 items) | top `signoff run` (this landing, `runs/fib_slice/signoff.rst`) |
| Top DRC, LVS, routing, equivalence, gate simulation | clean | pass | same run |
| Top clock-pin slew at TT | at most 60 ps | 45.4 ps | same run |
| Top slew | at most 320 ps | 77 pins up to 383 ps, all loads of one net (open) | same run |
| Static IR drop, top | at most 2.0% | VDD 1.48%, VSS 2.15% (open) | same run |
| Static IR drop, partitions | 1.0% each | bank 0.19%, engine 0.76% | bank and engine `signoff run` |
| Static IR drop, levels added | at most 3% per rail | VDD 2.20%, VSS 2.92% (top plus the worst partition) | `make check-ir-levels` |
| Idle standard-cell power | at most 15% of full load | 11.8% (5.9 mW against 50.0 mW at TT) | `make check-idle-power` on the three sign-off netlists (this landing), `runs/fib_slice/power/`, `doc/idle_power.rst` |
| Flat timing across levels | slack >= 0 | func: SS setup -13.4 ps, SS hold -8.4 ps, FF hold -4.7 ps at partition edges (open); shift: met | `make check-flat-timing` on the three sign-off runs, `runs/fib_slice/flat/` |
| Port-register clock arrival across levels | within 30 ps of the mean | spread 114.5 ps at SS, 92.8 ps at FF (open) | `make check-clock-levels` |
| Four-state reset check | no unknown control output after reset | 0 unknown samples on the RTL and on the final netlists of all levels | `make check-xprop` (this landing) |
| Scan shift, every chain | pattern out of every chain, every scan flop on one | bank 8 of 8, engine 8 of 8, top 48 of 48 chains (27,251 flops through all final netlists) | `make check-scan-shift` |
| Write buffer | depth 8 to 24 | 16; the engine's schedule holds at most 2 entries a bank; the bank's own bench fills all 16 | `runs/fib_bank/mutants.rst` |
| SLVT share | at most 32% | 12.9% of 137,487 cells over all levels (four banks counted) | `make check-slvt` |
| Channels between partitions | at most 12 um | 11.88 um (every gap between two partitions); the 32.26 um strips between two banks and the die edge beside the prefix table are listed, not held to the limit | `make check-channels` |
| Mutants, top | 85% of 30, 70% of 20 | 30 of 30, 16 of 20 | top `signoff run` |
| Mutants, bank | 85% of 30, 70% of 20 | 30 of 30, 16 of 20 | bank `signoff run` (top bench and the bank's extra bench) |
| Mutants, engine | 85% of 30, 70% of 20 | 26 of 30, 15 of 20 (the recorded run: 25 of 30) | engine `signoff run --only mutants` (this landing) |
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
outlines were not refitted to the measured utilization (bank 52.5% at
floorplan against 53%, engine 56.0% against 55%): that needs every level's
flow again, and stays open.

### Open

- `fib_engine` sign-off: the recorded run is OPEN on mutants (25 of 30). The
  mutants item now passes alone (26 of 30): the four survivors change only
  idle power, are implied by the four-move bound, or need 2^21 failed inserts
  (`runs/fib_engine/mutants.rst`). Until the whole run is repeated with its
  record, the engine stays OPEN and so does the top's `levels` check.
- `fib_slice` static IR drop: VSS 2.15% at the south-east bank (limit 2%
  at the top; 2.9% with the engine's own 0.76%, within the 3% of all levels).
  The south banks sit below the VSS bump array's first row (y = 50 um); VDD
  has a row at y = 25 um. The first sign-off run of this top read VSS 1.20%
  while the bank's own run was in progress: a block's currents count only
  with its record in place. A change of the top's grid or bump rows needs its
  floorplan and everything after.
- `fib_slice` slew: 77 pins up to 383 ps, all loads of one net (128 NOR2 and
  AO21 inputs on one BUFx10 SLVT). The ECO's slew repair runs before its
  timing repair and saw the net under its limit; a fanout limit there made
  the routed top worse (setup -74.5 ps after the routing again) and was taken
  out. The net needs splitting with its loads in place, and the routing again.
- Flat timing fails in func mode at the partition edges: SS setup -13.4 ps
  (a scan input into a bank's first scan flop), SS hold -8.4 ps (bank 3 into
  its crossbar stage), FF hold -4.7 ps (engine out). The top is signed off on
  one-table timing views: the fast view now carries the early clock-to-output
  (FF hold was -23.3 ps before), but the slow view carries the late one,
  which hides hold at SS, and no view's check tables carry the partition's
  derates or early clock.
- Port-register clock arrivals across the levels spread over 114.5 ps at SS
  (bound 30 ps of the mean): the engine's port registers sit earliest, the
  crossbar stages behind their new gates latest.
- The SRAM clock buffers of the tree stage stand beside a register leaf's
  driver, 20 to 33 um from the SRAM's clock pin; the ECO moves them beside
  the pin. `flow/scripts/macro_clock_pins.tcl` should place them there.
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
  benches under `tb/engine/` are run by no check (as an extra bench of the
  engine's sign-off they do not build: they read the engine's internal
  signals); `MAC_CMD` across a core reset is not covered by the reset cases;
  the bank bench's check that the response key and data hold between reading
  responses has not been seen to fail.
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
