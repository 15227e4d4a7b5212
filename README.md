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

The top's final layout (commit 77bf964, `make slice-eco`; partitions drawn as
blocks). The bank's and the engine's are `runs/fib_bank/layout.png` and
`runs/fib_engine/layout.png`.

## Status

**`fib_bank` is signed off. `fib_engine` and `fib_slice` are not: every level
is routed to GDS with a complete sign-off run, and the open items are listed
below and in `signoff/pending`.**

- `fib_bank`: **SIGNOFF PASS** (27 checks), run again at commit 77bf964 after
  the reset-distribution assertion changed (`runs/fib_bank/signoff.rst`).
- `fib_engine`: **SIGNOFF OPEN** at commit c319e2c: every check passes but
  `mutants` (25 of 30, 85% needed). The engine was taken again from its placed
  database after the tree builder was found to leave one clock gate without
  clock; a post-tree guard now reconnects and checks every clock pin
  (`runs/fib_engine/log.rst`, `runs/fib_engine/signoff.rst`). Setup +7.7 ps,
  hold +2.4 ps, IR drop 0.76%.
- `fib_slice`: routed with 0 violations, ECO with 49 hold buffers and the
  routing again; its sign-off run (`runs/fib_slice/signoff.rst`) passes slack
  at every corner and mode (42 of 42 items), equivalence, LVS, gate simulation,
  coverage and mutants, and leaves four open items: the header registers'
  enable-pin slew (40 pins up to 360 ps, limit 320), one register-clock pin at
  60.16 ps (limit 60), static IR drop (VDD 2.66%, VSS 2.84%, limit 2%) and
  `levels` (the engine is OPEN).
- RTL freeze is not declared (see Open).

Every open item, with its figure and cause, is in `signoff/pending`.

| Target | Required | Measured | Source |
|---|---|---|---|
| IPv4 lookup rate | 3 cycles per lookup | 3.000 | bench `+test=workload`, `signoff --only bench` (commit 68697c4) |
| IPv6 lookup rate | 6 cycles per lookup | 6.000 | same run |
| Latency | fixed from launch | 120 cycles, every header | same run (`launch_to_result`) |
| Bank access | 7 cycles, every bank | 7 cycles for all four banks, MAC and both trie memories (RTL) | `make check-bank-latency` |
| Bank setup and hold, SS/TT/FF, both modes | slack >= 0 | met at every corner and mode (setup +26.3 ps, hold +4.0 ps) | bank `signoff run`, SIGNOFF PASS (commit 77bf964, `runs/fib_bank/signoff.rst`) |
| Bank port-register skew | within 44.4 ps of the mean | met (the ECO's own count: 23.7 ps at SS) | same run; `5_eco.log` |
| Bank clock-pin slew at TT | at most 60 ps | met | same run |
| Bank DRC, LVS, routing, equivalence, gate simulation, mutants | clean | pass | same run |
| Bank utilization | 53% at start | 52.5% at floorplan, 54.3% final | `make check-utilization` (databases of this landing) |
| Engine setup and hold, SS/TT/FF, both modes | slack >= 0 | met (setup +7.7 ps, hold +2.4 ps) | engine `signoff run`, SIGNOFF OPEN on mutants only (commit c319e2c, `runs/fib_engine/signoff.rst`) |
| Engine clock-pin slew at TT | at most 60 ps | 35.5 ps | same run |
| Engine DRC, LVS, routing, equivalence, gate simulation, IR drop | clean; IR at most 1.0% | pass; IR 0.76% | same run |
| Top setup and hold on the partitions' views, SS/TT/FF, both modes | slack >= 0 | met (setup +12.0 ps, hold +2.7 ps; 42 of 42 items) | top `signoff run`, SIGNOFF OPEN (commit 77bf964, `runs/fib_slice/signoff.rst`) |
| Top DRC, LVS, routing, equivalence, gate simulation | clean | pass | same run |
| Top slew and clock-pin slew | at most 320 ps; 60 ps at clock pins (TT) | 40 enable pins up to 360 ps; one clock pin at 60.16 ps (open) | same run |
| Static IR drop, top | at most 2.0% | VDD 2.66%, VSS 2.84% (open) | same run |
| Scan shift, every chain | pattern out of every chain, every scan flop on one | bank 8 of 8, engine 8 of 8, top 48 of 48 chains (27,251 flops through all final netlists) | `make check-scan-shift` |
| Engine utilization | 55% at start | 56.0% at floorplan, 60.3% final | `make check-utilization` |
| Write buffer | depth 8 to 24 | 16; the engine's schedule holds at most 2 entries a bank; the bank's own bench fills all 16 | `runs/fib_bank/mutants.rst` |
| SLVT share | at most 32% | 12.2% of 136,680 cells over all levels (four banks counted) | `make check-slvt` |
| Channels between partitions | at most 12 um | 11.88 um (every gap between two partitions); the 32.26 um strips between two banks and the die edge beside the prefix table are listed, not held to the limit | `make check-channels` on the final top's database (this landing) |
| Static IR drop, partitions | 1.0% each | bank pass, engine 0.76% | bank and engine `signoff run` |
| Idle standard-cell power | at most 15% of full load | 30.9% (18.0 mW against 58.4 mW at TT; open) | `make check-idle-power` on the three sign-off netlists, `runs/fib_slice/power/` |
| Flat timing across levels | slack >= 0 | func: SS setup -20.6 ps, FF hold -23.3 ps at partition edges (open); shift: met | `make check-flat-timing` on the three sign-off runs, `runs/fib_slice/flat/` |
| Port-register clock arrival across levels | within 30 ps of the mean | spread 240.7 ps at SS, 153.1 ps at FF (open) | `make check-clock-levels` |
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

- `fib_engine` mutants: 25 of 30 (85% needed). The five survivors change
  only idle power, are implied by the four-move bound, choose another victim
  that the specification allows, or need 2^21 failed inserts
  (`runs/fib_engine/mutants.rst`). This keeps the engine OPEN and the top's
  `levels` check open.
- `fib_slice`: the header registers' enable pins (40 pins, up to 360 ps of
  slew: `hdr_valid` through repair buffers with up to 80 loads) need more
  buffers and the routing again; one register-clock pin is 0.16 ps over its
  60 ps slew limit after the ECO's port-skew step slowed its leaf buffer; the
  top's static IR drop is VDD 2.66% and VSS 2.84% against 2%, cause not
  analysed.
- Flat timing fails in func mode at the partition edges (SS setup -20.6 ps,
  FF hold -23.3 ps) although the top's sign-off on the views passes, and the
  port-register clock arrivals across levels spread over 240.7 ps (south banks
  about 78 ps later than north): the top's balance treats the four banks as
  one branch, and the views' latency against the routed partitions' is not
  yet read path by path.
- Idle standard-cell power is 30.9% of full load (limit 15%): in the idle
  window the registers' internal power is still 6.5 mW (21.3 mW at full load)
  and the clock network's 8.0 mW (21.7 mW), so many registers stay clocked;
  which units' gates stay open is not yet broken down.
- The ECO's detailed routing of only the changed nets on the routed top did
  not work (a connectivity error after reading every guide); the top's ECO
  routes the whole top again (about 50 minutes).
- `make` follows dates; `scripts/stage_inputs.py` keeps unchanged inputs old
  after a new checkout. The bank and the top still keep stage settings in the
  configuration that the floorplan reads.
- Testbench weaknesses: the four-move chain case retries a learn until the
  engine takes a different first victim, which the design does but the
  specification does not promise, and it also needs the engine to take the
  lowest eligible way after the first move; the engine's own benches under
  `tb/engine/` are run by no check (as an extra bench of the engine's
  sign-off they do not build: they read the engine's internal signals);
  `MAC_CMD` across a core reset is not covered by the reset cases; the bank
  bench's check that the response key and data hold between reading
  responses has not been seen to fail.
- RTL freeze is not declared. The measured utilization at floorplan is 52.5%
  for the bank and 56.0% for the engine (targets 53% and 55%); the outlines
  were not refitted, since every level would need its flow again.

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
