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

**`fib_bank` is signed off; `fib_engine` and `fib_slice` are not.**

- `fib_bank`: **SIGNOFF PASS** (27 checks) on the bank rebuilt with its port
  bits in the order and pitch that the engine shares, a clock buffer of its own
  for each SRAM, and the timing ECO (`runs/fib_bank/signoff.rst`, figures in
  `runs/signoff.csv`).
- `fib_engine` was rebuilt with the shared bank pin order, SRAM clock buffers,
  scan chains by clock-net group and its tree routed on M4 and M5; after the
  timing ECO on extracted wires it reads setup +9.7 ps and hold +1.0 ps
  (`5_eco.log` of that run, inputs of this landing). Its sign-off run on that
  database, started at the close of this landing, found a fault: the clock
  gate of 24 registers (`u_addr.upper_bits[8][*]`) has no clock after the tree
  (`structure`, `crossings` and `equiv` fail on it; `slack` passes). The engine
  needs its tree and routing again; the cause is not settled
  (`runs/fib_engine/log.rst`). The last whole verdict on record is **SIGNOFF
  OPEN** on the previous database (`runs/fib_engine/signoff.rst`). Mutants: 25 of 30 with the new
  top-bench cases (`runs/fib_engine/mutants.rst`), under the 85% bar.
- `fib_slice`: with the shared pin order the crossbar strips route. A trial on
  the partitions' tree-stage views ended global routing with no overflow and
  detailed routing with 0 violations; its ECO left hold at -41.1 ps (header
  inputs and the prefix table's write data, causes and changes in
  `runs/fib_slice/log.rst`). The final top, placed on the final bank views and
  the engine's tree-stage views (same LEF) and taken from its tree with the
  final views (`make slice-from-cts`), was still running at the close of this
  landing: there is no routed final top and no top sign-off run.
- RTL freeze is not declared, so the outlines are not fixed yet.

Every open item, with its figure and cause, is in `signoff/pending`.

| Target | Required | Measured | Source |
|---|---|---|---|
| IPv4 lookup rate | 3 cycles per lookup | 3.000 | bench `+test=workload`, `signoff --only bench` (commit 68697c4) |
| IPv6 lookup rate | 6 cycles per lookup | 6.000 | same run |
| Latency | fixed from launch | 120 cycles, every header | same run (`launch_to_result`) |
| Bank access | 7 cycles, every bank | 7 cycles for all four banks, MAC and both trie memories (RTL) | `make check-bank-latency` |
| Bank setup and hold, SS/TT/FF, both modes | slack >= 0 | met at every corner and mode (36 of 36 slack items; setup +26.3 ps, hold +4.0 ps) | bank `signoff run`, SIGNOFF PASS (commit bf49663, `runs/fib_bank/signoff.rst`) |
| Bank port-register skew | within 44.4 ps of the mean | met (the ECO's own count: 23.7 ps at SS) | same run; `5_eco.log` |
| Bank clock-pin slew at TT | at most 60 ps | met | same run |
| Bank DRC, LVS, routing, equivalence, gate simulation, mutants | clean | pass | same run |
| Bank utilization | 53% at start | 52.5% at floorplan, 54.7% final | `make check-utilization` (databases of commit 97573fc) |
| Engine setup and hold at SS/FF | slack >= 0 | previous database: setup met, hold -8.9 ps on 10 scan links at FF; rebuilt database: ECO's own count setup +9.7 ps, hold +1.0 ps, sign-off not finished (open) | engine `signoff run` of the previous landing, recorded in `runs/signoff.csv`; `5_eco.log` |
| Engine clock-pin slew at TT | at most 60 ps | 133.5 ps on 8 of 7,947 pins on the previous database; the SRAM clock buffers that cured the bank's are in the rebuilt one, not yet signed off (open) | same run |
| Engine DRC, LVS, routing, equivalence, gate simulation | clean | pass | same run |
| Top routed, trial views | slack >= 0 | global route no overflow, detailed route 0 violations; after the ECO setup +5.1 ps, hold -41.1 ps (open) | `runs/fib_slice/log.rst` |
| Scan shift, every chain | pattern out of every chain, every scan flop on one | bank 8 of 8 chains (3,664 flops), engine 8 of 8 (7,947 flops), routed with the ECO; top not run | `make check-scan-shift-bank`, `check-scan-shift-engine` |
| Engine utilization | 55% at start | 55.4% at floorplan, 62.3% final | `make check-utilization` |
| Write buffer | depth 8 to 24 | 16; the engine's schedule holds at most 2 entries a bank; the bank's own bench fills all 16 | `runs/fib_bank/mutants.rst` |
| SLVT share | at most 32% | 12.6% over four banks and the engine (final databases); the top is not counted | `scripts/check_slvt.py` |
| Channels between partitions | at most 12 um | 11.88 um (every gap between two partitions); the 32.26 um strips between two banks and the die edge beside the prefix table are listed, not held to the limit | `scripts/check_channels.py` on the final top's placed database (`build/flow/fib_slice`, this landing) |
| Static IR drop | 1.0% per partition, 2.0% top | bank: pass (ideal supplies at its M5 pins) | bank `signoff run` |
| Idle standard-cell power | at most 15% of full load | not measured | `make check-idle-power` needs every level's sign-off netlist |
| Flat timing across levels | slack >= 0 | not run | `scripts/flat_timing.tcl` needs every level's sign-off run |
| Mutants, top | 85% of 30, 70% of 20 | 30 of 30, 16 of 20 | `signoff --only mutants` |
| Mutants, bank | 85% of 30, 70% of 20 | 30 of 30, 16 of 20 | bank `signoff run` (top bench and the bank's extra bench) |
| Mutants, engine | 85% of 30, 70% of 20 | 25 of 30 (open), 15 of 20 | engine `signoff --only mutants` |
| Coverage | 90% lines and branches | 99.5% lines, 99.3% branches (top); 100% (bank) | `signoff --only coverage` |

### Size

| Level | Estimate (cells) | Synthesized | Source |
|---|---|---|---|
| `fib_bank` (one copy) | 20,000 | 16,112 | bank `signoff run` |
| `fib_engine` | 20,000 | 33,080 | `build/flow/fib_engine` synthesis report (`synth_stat.txt`) |
| `fib_slice` own logic | 13,000 | 13,854 | `build/flow/fib_slice` synthesis report (previous landing) |

`WB_DEPTH` stays at 16. The bank is below its estimate, and the engine is well
above it: the trie lanes' walk state and the maintenance sequencer's registers
take most of its 7,900 flops. Nothing was padded or cut to meet an estimate.

### Open

- The top: routed only as a trial (hold -41.1 ps after the ECO); the final run
  with the changes for those misses has not finished; no top sign-off, no flat
  timing (`make check-flat-timing`), no clock-level or idle-power figure, no
  top scan shift.
- The engine's rebuilt layout has a clock gate without clock (24 registers
  unclocked); it needs the tree and routing again once the cause is found. 18
  pins stood between 300 and 320 ps of slew after its ECO.
- Engine mutants: 25 of 30. The five survivors change only idle power, are
  implied by the four-move bound, choose another victim that the specification
  allows, or need 2^21 failed inserts (`runs/fib_engine/mutants.rst`).
- The scan shift simulation has not run at the top, which has no routed
  netlist. Its earlier failures on the routed bank and engine came from a race
  in the zero-delay cell models behind deeper clock paths, not from the chains
  (`runs/fib_bank/log.rst`).
- `make` follows dates. `scripts/stage_inputs.py` now gives unchanged inputs an
  old date after a new checkout (by a content record per level), and the
  engine's tree and routing settings live apart from its floorplan inputs
  (`flow/engine/stages.mk`); the bank and the top still keep stage settings in
  the configuration that the floorplan check reads. Editing a level's
  `config.mk` during a run restarts it from its floorplan (it did so twice for
  the engine in this landing's work).
- Testbench weaknesses: the four-move chain case retries a learn until the
  engine takes a different first victim, which the design does but the
  specification does not promise, and it also needs the engine to take the
  lowest eligible way after the first move; the engine's own benches under
  `tb/engine/` are run by no check (as an extra bench of the engine's
  sign-off they do not build: they read the engine's internal signals, which
  the mutants run does not keep); `MAC_CMD` across a core reset is not covered
  by the reset cases; the bank bench's check that the response key and data
  hold between reading responses has not been seen to fail.
- RTL freeze is not declared; the outlines are not fixed from measured
  utilization yet.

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
