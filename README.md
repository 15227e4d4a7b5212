# Alfonsino-FIB

Alfonsino-FIB is the ingress L2/L3 forwarding lookup slice of a campus switch
ASIC, built in ASAP7 at 1.125 GHz. For every parsed header it looks up the
destination and source MAC addresses in a four-way cuckoo hash table, learns
and ages stations in hardware, and finds the longest matching IPv4 or IPv6
prefix in a stride-4 tree-bitmap trie. It returns one 192-bit result per header,
in order, at a fixed latency of 120 cycles from launch. One top (`fib_slice`),
one engine partition (`fib_engine`) and four copies of one bank partition
(`fib_bank`) hold 48 SRAM macros.

![fib_bank layout](runs/fib_bank/layout.png)

## Status

**Not signed off.** No level has SIGNOFF PASS yet. The bank partition is
routed and has been through a whole `signoff` run (SIGNOFF FAIL: 22 checks pass, including DRC, LVS, routing, equivalence and crossings; hold by 10 ps and port-register skew by 3.2 ps stay open; the bank-level mutant score, open in that run, now passes with the bank bench as an extra bench (30 of 30 and 16 of 20, not counted at a release); gate simulation passed in a separate run after the assertion fix); the engine partition is in
detailed routing; the top has its floorplan on the real RTL and has not been
placed with the partitions' final views. The open items, each with its figure
and cause, are in `signoff/pending`.

| Target | Required | Measured | Source |
|---|---|---|---|
| IPv4 lookup rate | 3 cycles per lookup | 3.000 | bench `+test=workload`, `signoff --only bench` (commit 760bce3) |
| IPv6 lookup rate | 6 cycles per lookup | 6.000 | same run |
| Latency | fixed from launch | 120 cycles, every header | same run (`launch_to_result`) |
| Bank access | 7 cycles, every bank | 7 cycles for all four banks, MAC and both trie memories (RTL) | `make check-bank-latency` |
| Bank setup, 888.9 ps at SS with OCV | slack >= 0 | +14.1 ps | bank `signoff run` (`build/signoff/fib_bank`, commit 6278157) |
| Bank port-register skew at SS | within 44.4 ps of the mean | 47.6 ps on 5 of 437 (open) | same run |
| Bank hold at SS, TT and FF | slack >= 0 | -10.0 ps (open) | same run |
| Bank DRC and LVS | clean | DRC 0 markers beyond stock classes, LVS pass | same run |
| Bank utilization | 53% at start | 52.4% at floorplan, 55.0% final | `make check-utilization`; same run |
| Engine utilization | 55% at start | 55.4% at floorplan, 62.5% at global route | `make check-utilization`; flow report |
| Engine setup at global route | slack >= 0 | +1.5 ps, no overflow | `runs/fib_engine` |
| Write buffer | depth 8 to 24 | 16; peak 3 in use; a burst of 40 learn events absorbed | bench `+test=learning` |
| SLVT share | at most 32% | 12.4% (intermediate databases) | `make check-slvt` (not final) |
| Channels between partitions | at most 12 um | 32.24 um west strip (open) | `make check-channels` on the top floorplan |
| Static IR drop | 1.0% per partition, 2.0% top | bank 0.225% (estimate: SRAM power from the requirements' abstract-model figures) | bank `signoff run` (`build/signoff/fib_bank`, commit 6278157) |
| Bank power, workload | none | 29.9 mW, of which 28.1 mW the SRAMs' estimated figures | same run |
| Idle standard-cell power | at most 15% of full load | not measured | `make check-idle-power` needs the final netlists |
| Flat timing across levels | slack >= 0 | not run | `scripts/flat_timing.tcl` needs every level routed |
| Mutants | 85% of 30, 70% of 20 | 30 of 30, 16 of 20 | `signoff --only mutants` (commit c1c3b0e) |
| Coverage | 90% lines and branches | 99.5% lines, 99.3% branches | `signoff --only coverage` (commit 42d0e0f) |

### Size

| Level | Estimate (cells) | Synthesized | Placed | Source |
|---|---|---|---|---|
| `fib_bank` (one copy) | 20,000 | 16,112 | 19,049 | bank `signoff run` (commit 6278157) |
| `fib_engine` | 20,000 | 32,668 | 34,418 (40,258 with hold buffers at global route) | `build/flow/fib_engine` reports |
| `fib_slice` own logic | 13,000 | 13,854 | 22,333 with hold buffers (placeholder partitions) | `build/flow/fib_slice` reports |

`WB_DEPTH` stays at 16. The bank is below its estimate, and the engine is well
above it: the trie lanes' walk state and the maintenance sequencer's registers
take most of its 7,918 flops. Nothing was padded or cut to meet an estimate.

### Open

- The bank places its pins on M3 and M5. A copy mirrored in x (`u_bank1` in MY,
  `u_bank3` in R180) cannot put both layers on the top's tracks, so the top's
  router finds no access point (`DRT-0073`). The bank must be rebuilt with its
  pins on M5 only (`runs/fib_slice/log.rst`); the top's trial route uses a
  placeholder bank with M5 pins until then.
- The engine was in detailed routing at this landing, and the top had been
  placed and clock-tree built only against placeholder partition views (setup
  -341 ps, hold -594 ps before repair). Neither has a sign-off run.
- Bank hold (-10 ps) and port-register skew (47.6 ps against 44.4 ps) want an
  ECO stage on the routed bank; none is written yet.
- RTL freeze is not declared.
- The engine has not been placed or routed since register MAC writes became
  inserts and deletes by key and group source addresses stopped being learned.
  Its synthesized netlist passes the early sign-off run, and OpenSTA on that
  netlist at SS with ideal clocks and no wires shows no negative slack (the
  maintenance sequencer's worst path, into `op_valid`, has 258.7 ps).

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
