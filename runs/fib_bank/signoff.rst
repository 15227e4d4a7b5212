Bank sign-off run
=================

Whole ``signoff run signoff/fib_bank.toml -j 4 --record`` on the bank rebuilt from
its floorplan with the bank port bits in the order and at the pitch that the
engine shares, each SRAM clock pin on a buffer of its own, and the ECO stage's
slew round (``make bank-final bank-eco bank-abstract``, inputs of commit
e8ff2f5). Verdict: **SIGNOFF PASS**, 27 checks pass. Two runs before it on the same
routed bank, before the ECO's slew round, failed on one pin's slew at SS
(``place3051/A``, 328.5 ps against 320) and then only on the pending row for the
old clock-pin slew, under which nothing failed any more; the row was removed
and the run repeated. The tool's summary lines:

.. code-block:: text

   signoff 1.6d: fib_bank (block, asap7); logs in build/signoff/fib_bank
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 15 s
   PASS  size         2 of 2 items passed, 29 s
   PASS  structure    6 of 6 items passed, 30 s
   PASS  design       14 of 14 items passed, 49 s
   PASS  lvs          7 of 7 items passed, 81 s
   PASS  grid         7 of 7 items passed, 111 s
   PASS  crossings    2 of 2 items passed, 151 s
   PASS  routing      6 of 6 items passed, 268 s
   PASS  equiv        6 of 6 items passed, 313 s
   PASS  electrical   13 of 13 items passed, 460 s
   PASS  parasitics   3 of 3 items passed, 460 s
   PASS  corners      11 of 11 items passed, 460 s
   PASS  slack        36 of 36 items passed, 460 s
   PASS  bench        14 of 14 items passed, 484 s
   PASS  macros       11 of 11 items passed, 876 s
   PASS  constrained  19 of 19 items passed, 1060 s
   PASS  exceptions   3 of 3 items passed, 1060 s
   PASS  clocks       10 of 10 items passed, 1060 s
   PASS  sdc          20 of 20 items passed, 1060 s
   PASS  power        3 of 3 items passed, 1101 s
   PASS  ir           2 of 2 items passed, 1357 s
   PASS  coverage     3 of 3 items passed, 1537 s
   PASS  rtl          6 of 6 items passed, 1563 s
   PASS  gatesim      22 of 22 items passed, 1636 s
   PASS  drc          3 of 3 items passed, 1640 s
   PASS  mutants      2 of 2 items passed, 2063 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       28 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS fib_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Figures written to ``runs/signoff.csv`` by the run: setup slack 26.3 ps, hold
slack 4.0 ps (worst over every corner and mode), 16,063 synthesized cells,
cell area 2,842.3 um2 on a 15,744 um2 core.

Run again at commit 77bf964
---------------------------

The reset distribution's assertion changed after that run (it now arms after
two edges with every destination in reset), and the top's ``levels`` check
takes a level's record only if no input changed since. The same routed bank
was signed off again (``signoff run signoff/fib_bank.toml -j 4 --record``):
**SIGNOFF PASS**, 27 checks, gate simulation 22 of 22 runs, mutants 2 of 2
items; the recorded figures did not change (``runs/signoff.csv``).

Run again at commit b9e4752
---------------------------

The bank's bench includes the top bench, whose RTL and cases changed in this
landing (the top regions' root gates, and a case of inserts past an earlier
chain in ``+test=learning``), so the same routed bank was signed off again
(``signoff run signoff/fib_bank.toml -j 4 --record``): **SIGNOFF PASS**,
27 checks; the recorded figures are in ``runs/signoff.csv``.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    4 of 4 items passed, 12 s
   PASS  size         2 of 2 items passed, 25 s
   PASS  structure    6 of 6 items passed, 26 s
   PASS  design       14 of 14 items passed, 45 s
   PASS  lvs          7 of 7 items passed, 72 s
   PASS  grid         7 of 7 items passed, 82 s
   PASS  crossings    2 of 2 items passed, 104 s
   PASS  equiv        6 of 6 items passed, 136 s
   PASS  electrical   13 of 13 items passed, 216 s
   PASS  parasitics   3 of 3 items passed, 216 s
   PASS  slack        36 of 36 items passed, 217 s
   PASS  corners      11 of 11 items passed, 217 s
   PASS  routing      6 of 6 items passed, 460 s
   PASS  macros       11 of 11 items passed, 706 s
   PASS  power        3 of 3 items passed, 731 s
   PASS  bench        14 of 14 items passed, 769 s
   PASS  ir           2 of 2 items passed, 795 s
   PASS  exceptions   3 of 3 items passed, 950 s
   PASS  constrained  19 of 19 items passed, 950 s
   PASS  clocks       10 of 10 items passed, 951 s
   PASS  sdc          20 of 20 items passed, 951 s
   PASS  coverage     3 of 3 items passed, 1082 s
   PASS  rtl          6 of 6 items passed, 1395 s
   PASS  drc          3 of 3 items passed, 1449 s
   PASS  gatesim      22 of 22 items passed, 1638 s
   PASS  mutants      2 of 2 items passed, 2022 s
   SIGNOFF PASS fib_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Run at commit b682a80: SIGNOFF PASS
-----------------------------------

``signoff run signoff/fib_bank.toml -j 4 --record`` at commit b682a80, the same
layout and RTL as the run at b9e4752, with the top bench's new victim-order
case (``+test=learning``). Every check passes: setup +26.3 ps, hold +4.0 ps,
IR drop 0.19%, clock-pin slew 41.2 ps, mutants 30 of 30 and 16 of 20 of the
control draw, as before. 33 minutes at four threads, beside the engine's run.
The tool's summary lines:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 15 s
   PASS  size         2 of 2 items passed, 26 s
   PASS  structure    6 of 6 items passed, 26 s
   PASS  design       14 of 14 items passed, 43 s
   PASS  grid         7 of 7 items passed, 46 s
   PASS  lvs          7 of 7 items passed, 73 s
   PASS  equiv        6 of 6 items passed, 89 s
   PASS  crossings    2 of 2 items passed, 170 s
   PASS  routing      6 of 6 items passed, 215 s
   PASS  electrical   13 of 13 items passed, 500 s
   PASS  parasitics   3 of 3 items passed, 500 s
   PASS  corners      11 of 11 items passed, 500 s
   PASS  slack        36 of 36 items passed, 500 s
   PASS  macros       11 of 11 items passed, 904 s
   PASS  exceptions   3 of 3 items passed, 912 s
   PASS  constrained  19 of 19 items passed, 912 s
   PASS  clocks       10 of 10 items passed, 912 s
   PASS  sdc          20 of 20 items passed, 912 s
   PASS  bench        14 of 14 items passed, 971 s
   PASS  coverage     3 of 3 items passed, 1002 s
   PASS  rtl          6 of 6 items passed, 1045 s
   PASS  power        3 of 3 items passed, 1113 s
   PASS  ir           2 of 2 items passed, 1282 s
   PASS  drc          3 of 3 items passed, 1450 s
   PASS  gatesim      22 of 22 items passed, 1535 s
   PASS  mutants      2 of 2 items passed, 1959 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       28 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS fib_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Run again at commit 1bc2b1b
---------------------------

The bank bench changed (the response key and data compared with the
model's last reading response, a directed case of writes and ``NOP``\ s
after reads, a reset case with reads in flight; ``runs/fib_bank/mutants.rst``),
so the same routed bank was signed off again (``signoff run
signoff/fib_bank.toml -j 4 --record``, 2,318 s): **SIGNOFF PASS**, 27 checks,
setup +26.3 ps, hold +4.0 ps; the recorded figures did not change.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 11 s
   PASS  size         2 of 2 items passed, 23 s
   PASS  structure    6 of 6 items passed, 23 s
   PASS  design       14 of 14 items passed, 38 s
   PASS  grid         7 of 7 items passed, 51 s
   PASS  crossings    2 of 2 items passed, 63 s
   PASS  lvs          7 of 7 items passed, 64 s
   PASS  equiv        6 of 6 items passed, 202 s
   PASS  routing      6 of 6 items passed, 304 s
   PASS  parasitics   3 of 3 items passed, 389 s
   PASS  electrical   13 of 13 items passed, 390 s
   PASS  slack        36 of 36 items passed, 390 s
   PASS  corners      11 of 11 items passed, 390 s
   PASS  macros       11 of 11 items passed, 533 s
   PASS  exceptions   3 of 3 items passed, 600 s
   PASS  clocks       10 of 10 items passed, 600 s
   PASS  constrained  19 of 19 items passed, 600 s
   PASS  sdc          20 of 20 items passed, 600 s
   PASS  power        3 of 3 items passed, 625 s
   PASS  ir           2 of 2 items passed, 1211 s
   PASS  coverage     3 of 3 items passed, 1464 s
   PASS  rtl          6 of 6 items passed, 1500 s
   PASS  bench        14 of 14 items passed, 1754 s
   PASS  drc          3 of 3 items passed, 1809 s
   PASS  gatesim      22 of 22 items passed, 1999 s
   PASS  mutants      2 of 2 items passed, 2318 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       28 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS fib_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Run on the bank with balanced port-register branches
----------------------------------------------------

Whole ``signoff run signoff/fib_bank.toml -j 4`` on the bank built again from its placed
database with the port-register branches balanced after the tree and the SRAM clock chains
in steps of 40 um (``log.rst``, last entry). Verdict: **SIGNOFF PASS**, 28 checks pass; the
``record`` check compared the run's figures with ``runs/signoff.csv`` (30 of 30 within 2%),
and the run did not write them. A second whole run with ``--record`` on the same bank
(``--out build/signoff/record_bank``) passed as well (27 checks; ``record`` not applicable)
and wrote the figures: setup slack 20.2 ps, hold 4.0 ps, cell area 2,853.1 um2. Setup +20.2 ps, hold +4.0 ps (worst over every corner and
mode), clock-pin slew 39.5 ps at TT (``u_write_buffer.entry_key[0][76]``), port skew 16.0 ps
at SS (438 port registers, mean 373.0 ps), static IR drop 0.19%. The tool's summary lines:

.. code-block:: text

   signoff 1.6d: fib_bank (block, asap7); logs in build/signoff/fib_bank
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 11 s
   PASS  size         2 of 2 items passed, 21 s
   PASS  structure    6 of 6 items passed, 22 s
   PASS  design       14 of 14 items passed, 33 s
   PASS  crossings    2 of 2 items passed, 48 s
   PASS  lvs          7 of 7 items passed, 55 s
   PASS  equiv        6 of 6 items passed, 152 s
   PASS  routing      6 of 6 items passed, 184 s
   PASS  grid         7 of 7 items passed, 355 s
   PASS  electrical   13 of 13 items passed, 356 s
   PASS  parasitics   3 of 3 items passed, 357 s
   PASS  slack        36 of 36 items passed, 358 s
   PASS  corners      11 of 11 items passed, 358 s
   PASS  power        3 of 3 items passed, 671 s
   PASS  exceptions   3 of 3 items passed, 779 s
   PASS  constrained  19 of 19 items passed, 779 s
   PASS  clocks       10 of 10 items passed, 779 s
   PASS  sdc          20 of 20 items passed, 780 s
   PASS  macros       11 of 11 items passed, 781 s
   PASS  bench        14 of 14 items passed, 1058 s
   PASS  coverage     3 of 3 items passed, 1171 s
   PASS  ir           2 of 2 items passed, 1188 s
   PASS  rtl          6 of 6 items passed, 1471 s
   PASS  drc          3 of 3 items passed, 1497 s
   PASS  gatesim      22 of 22 items passed, 1519 s
   PASS  mutants      2 of 2 items passed, 1875 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       30 of 30 items passed, 0 s
   SIGNOFF PASS fib_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Sign-off of the bank built from a clean checkout, with the clock leaf ECO
------------------------------------------------------------------------

Whole ``signoff run signoff/fib_bank.toml -j 3 --record`` on the bank of ``log.rst`` (last
entry: built from its synthesis, the flavour ECO, then ``make bank-eco-leaf``). A first whole
run on the same database (``-j 4``, without ``--record``) passed every check but
``record``, whose setup figure was the previous bank's (60.8 ps against 20.2 ps); this run
wrote the new figures to ``runs/signoff.csv``. Verdict **SIGNOFF PASS**, 28 checks. The
tool's summary lines:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 13 s
   PASS  size         2 of 2 items passed, 27 s
   PASS  structure    6 of 6 items passed, 27 s
   PASS  design       14 of 14 items passed, 37 s
   PASS  equiv        6 of 6 items passed, 49 s
   PASS  crossings    2 of 2 items passed, 65 s
   PASS  lvs          7 of 7 items passed, 70 s
   PASS  grid         7 of 7 items passed, 209 s
   PASS  routing      6 of 6 items passed, 295 s
   PASS  macros       11 of 11 items passed, 669 s
   PASS  power        3 of 3 items passed, 1042 s
   PASS  bench        14 of 14 items passed, 1121 s
   PASS  ir           2 of 2 items passed, 1323 s
   PASS  coverage     3 of 3 items passed, 1414 s
   PASS  electrical   13 of 13 items passed, 1486 s
   PASS  parasitics   3 of 3 items passed, 1488 s
   PASS  corners      11 of 11 items passed, 1488 s
   PASS  slack        36 of 36 items passed, 1488 s
   PASS  exceptions   3 of 3 items passed, 1951 s
   PASS  clocks       10 of 10 items passed, 1951 s
   PASS  constrained  19 of 19 items passed, 1951 s
   PASS  sdc          20 of 20 items passed, 1952 s
   PASS  rtl          6 of 6 items passed, 2098 s
   PASS  drc          3 of 3 items passed, 2225 s
   PASS  gatesim      22 of 22 items passed, 2428 s
   PASS  mutants      2 of 2 items passed, 3018 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       28 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS fib_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures: setup +60.8 ps, hold +3.2 ps; clock-pin slew 48.0 ps at TT
(``u_write_buffer.entry_key[0][226]$_DFFE_PP_/CLK``; 96.2 ps before the leaf ECO); port skew
19.8 ps at SS; IR drop VSS 0.23%, VDD 0.22%; coverage 100% of lines and branches; mutants 30 of
30 and 16 of 20.

Sign-off of the bank built again on a new machine
-------------------------------------------------

The build folder was lost with the machine it was on. ``make signoff``'s partition steps built
the bank again from a clean checkout at commit fb2f8ba (``bank-final bank-eco bank-eco-leaf
bank-abstract`` at 8 threads, 1 h 25 min beside the engine's run), and ``signoff run
signoff/fib_bank.toml -j 3 --record`` judged it: **SIGNOFF PASS**, 28 checks (``record`` not
compared, as it wrote). Every figure it recorded in ``runs/signoff.csv`` equals the previous
record, and the layout picture drawn from the new final database equals ``layout.png``: setup
+60.8 ps (SS), hold +3.2 ps (FF, into ``u_key0.u_macro/wd_in[34]``), clock-pin slew 48.0 ps at
TT, port skew 19.8 ps at SS, 19.8 ps at TT and 24.0 ps at FF, IR drop VSS 0.23%, coverage
100%, mutants 30 of 30 and 16 of 20. The run took 47 min.

Sign-off of the bank built again at commit dd15887
--------------------------------------------------

The build folder was lost once more with its machine. ``make signoff``'s partition steps built
the bank again from a clean checkout at commit dd15887 (the bank's flow inputs as at fb2f8ba;
``bank-cts bank-abstract-cts``, then ``bank-final bank-eco bank-eco-leaf bank-abstract`` at 8
threads beside the engine's run, 2 h 24 min in all), and ``signoff run signoff/fib_bank.toml -j 4
--record`` judged it in 63 min: **SIGNOFF PASS**, 28 checks (``record`` not compared, as it
wrote). ``runs/signoff.csv`` is unchanged by it: every figure equals the previous record (setup
+60.8 ps, hold +3.2 ps, die 16,350 um2, 16,063 synthesized cells, power 29.98 mW).

Sign-off of the bank in ``make signoff`` at commit 5151f75
----------------------------------------------------------

The build folder was lost again. ``make signoff`` at commit 5151f75 (the bank's flow inputs as
at dd15887), in a clean checkout, built the bank from synthesis (``bank-cts`` and
``bank-abstract-cts``, then ``bank-final``, ``bank-eco``, ``bank-eco-leaf`` and
``bank-abstract`` at 8 threads beside the engine's run, 2 h 0 min in all) and ran ``signoff run
signoff/fib_bank.toml -j 2 --record`` beside the top's stages, in 56 min: **SIGNOFF PASS**, 28
checks (``record`` not compared, as it wrote). The bank did not come out equal to the previous
builds of the same flow inputs: setup +61.6 ps at SS (``s4_mac_valid`` into the clock gate
``_27472_/ENA``; +60.8 ps before), hold +1.7 ps at FF (``req_mac_key[21]`` into
``s2_mac_key[21]``; +3.2 ps before), 219,145 um of wire (219,160 um before). Clock-pin slew
46.7 ps at TT, port skew 18.5 / 21.7 / 25.5 ps at SS / TT / FF (window 44.4 ps), IR drop VSS
0.23%, VDD 0.22%, utilization 54.5%, coverage 100% of lines and branches, mutants 30 of 30
and 16 of 20, power 29.98 mW.

Sign-off of the bank in ``make signoff`` at c95d12e and after
-------------------------------------------------------------

The build folder was lost again. ``make signoff`` in a clean checkout of c95d12e (the bank's flow
inputs as at 5151f75) built the bank from synthesis (``bank-cts``, ``bank-abstract-cts``,
``bank-final``, ``bank-eco``, ``bank-eco-leaf``, ``bank-abstract`` at 8 threads beside the
engine's run, 1 h 9 min), and ``signoff run signoff/fib_bank.toml -j 2 --record`` judged it
beside the top's stages in a clean checkout of 2b99dc4 (16:31 to 17:41): **SIGNOFF PASS**, 28
checks (``record`` not compared, as it wrote). Every figure in ``runs/signoff.csv`` equals the
run of 5151f75 (setup +61.6 ps, hold +1.7 ps at FF, wire 219,145 um, port skew 25.5 ps at FF,
clock-pin slew 46.7 ps at TT, IR drop 0.23%, utilization 54.5%, power 29.98 mW): this time the
same bank inputs at 8 threads gave the same bank. The later checkouts of this run (750fa6b,
6c01d2f) change no input of the bank's stages or sign-off, so the stamps skipped them.
