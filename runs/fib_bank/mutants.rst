Bank mutants under the top testbench and the bank bench
=======================================================

The bank is tested where it stands, by the top testbench through
``dut.u_bank0``, and since this run also by its own bench
(``tb/bank/fib_bank_tb.sv``), an extra bench of ``signoff/fib_bank.toml``. An
extra bench counts for coverage and mutants but not at a release.

Under the engine's schedule a bank write buffer never holds more than two
entries, so the top testbench could not reach 12 of the 50 mutants drawn in
``rtl/bank/``: they sit in write-buffer slots 5 to 15. A write reads no SRAM
group, so the oldest entry drains in every write's cycle, and only an ``AGE``
invalidate can make the buffer deeper; the engine spaces its age steps three
cycles apart and visits the ways in turn, so a drain always follows. The bank's
ports allow much more. With age steps of one group in consecutive cycles the
oldest entry's group is read in every cycle and nothing drains, so the buffer
fills to ``WB_DEPTH`` with every credit in use.

What the bank bench does
------------------------

The bench holds a reference model of the bank written from the bank ports
section of the partition specification: the stored words of the SRAMs, the
write buffer as an ordered queue, the hit bits and the engine's write credits.
It predicts every response and the cycle of every ``rsp_write_retired``, so
the retire order is checked cycle by cycle and again through the SRAM contents
read after the drains. It has four runs:

.. list-table::
   :header-rows: 1

   * - Run
     - Content
   * - ``+test=directed``
     - check bits of the specification's code, DR-1 drains one and two cycles after a read, DR-4, DR-2 patterns, writes after an age step, two entries of one index, static entries, single-bit errors at every stored bit and double-bit errors, every trie node bit, key and data held at ``WRITE``, ``WRITE_RAW`` and ``NOP`` responses while the rows that were read change, a request after idle cycles
   * - ``+test=buffer``
     - in each SRAM group, 16 age steps in consecutive cycles with every credit in use, then ``READ_ENTRY``, ``READ_DA`` and ``READ_SA`` of every buffered entry while the buffer stays full, then 16 drains in 16 cycles; age steps, writes and reads in a repeating pattern that grows the buffer to 16 with writes in every other slot and writes to indices already buffered; retire order across four groups
   * - ``+test=reset``
     - at eight phases, a reset with SA reads of set hit bits in flight, and with invalidates and a write buffered (all but the oldest are discarded), then an access at the first accepted edge; random traffic cut by a reset; reads at the compare stage and the SRAM edge when a reset takes effect, then requests that read nothing before the first read
   * - ``+test=random +seed=1``
     - random reads, writes, raw writes with injected errors, age steps, NOPs and trie accesses on hot entries, with six bursts of age steps on one group

Each run takes well under a second of simulation. The buffer run prints
``FIGURE wb_peak 16``.

Some port behaviour that these checks need was not stated before, and is now
in the bank ports section of the partition specification: the drain rule and
the cycle of ``rsp_write_retired``, which buffered entries a read sees, that
the response flags are 0 without ``rsp_mac_valid``, that ``rsp_mac_key`` and
``rsp_mac_data`` change only with a reading response, what a reset clears and
discards, and that trie nodes are returned with every bit as written.

Results
-------

The run was ``signoff run signoff/fib_bank.toml --only design,bench,coverage,mutants
-j 2``. The RTL did not change, so the draw is the same 50 mutants as before:

.. code-block:: text

   FAIL  mutants      2 of 3 items passed, 1089 s
           fail pending/*: nothing fails under the pending row fib_bank:mutants: remove the row
           note: all: 70.0% by the design's own bench alone, which is what binds at a release
           note: control: 55.0% by the design's own bench alone, which is what binds at a release
           note: survivor 97 (control): rtl/bank/fib_bank.sv:120: 's4_trie_valid != 2'b00' stuck at 1 in 'assign bank_active = !bank_rst_n', in the logic of bank_active
           note: survivor 99 (control): rtl/bank/fib_bank.sv:368: bank_rst_n stuck at 1 in 'if (!bank_rst_n) begin', in the logic of s4_mac_valid
           note: survivor 106 (control): rtl/bank/fib_bank.sv:122: 's3_trie_read != 2'b00' stuck at 1, in the logic of bank_active
           note: survivor 110 (control): rtl/bank/fib_bank.sv:120: 'assign bank_active = !bank_rst_n' stuck at 1, in the logic of bank_active

   items: all      100 % (at least 85), 30 of 30 caught (1 others proved equivalent)
          control   80 % (at least 70), 16 of 20 caught (1 others proved equivalent, 2 set aside)

The only failing item was the pending row itself, which has been removed. In
the same run ``design``, ``bench`` (the top testbench's eleven runs) and
``coverage`` passed, coverage at 100% of lines and branches. A second run of
``signoff run signoff/fib_bank.toml --only mutants -j 2`` without the row gave
``PASS  mutants      2 of 2 items passed, 778 s`` with the same figures and
survivors.

.. list-table::
   :header-rows: 1

   * - Benches
     - General (at least 85%)
     - Control (at least 70%)
   * - top testbench alone
     - 21 of 30 (70%)
     - 11 of 20 (55%)
   * - top testbench and bank bench
     - 30 of 30 (100%)
     - 16 of 20 (80%)

Every slot mutant is now caught by ``+test=buffer``, for example (from the
mutant logs):

.. code-block:: text

   mutant 2    BENCH FAIL cycle 1398: op 3 index 127: key 15070d967358b316, expected 05070d967358b316
   mutant 8    BENCH FAIL cycle 1474: op 3 index 204: data 1b2c7d6, expected 1232139
   mutant 17   BENCH FAIL cycle 1470: op 3 index 160: key 0c79894f5f1cfb4f, expected 0ffe63e3d9d58d8a

Mutant 16 (reset removed from ``rsp_mac_hitbit``) is caught by
``+test=reset``: an SA read of an entry with its hit bit set is in S4 when the
reset takes effect, and the mutant then drives ``rsp_mac_hitbit`` 1 with no
response (``BENCH FAIL cycle 1340: bank output set 2 cycles into the reset``).
Mutant 28 (bit 55 of the trie memory 0 read register stuck at 0) is caught by
``+test=directed``, which writes nodes with every bit set and random nodes and
reads all of them back (``trie node0 ff7fffffffffffff, expected
ffffffffffffffff``).

The bench passed every run with no mutant on. The checks of
``rsp_write_retired`` cycles, of key and data holding between reading
responses, of flags without a response and of the buffer discarded by a reset
were not reached by any mutant, since the top testbench caught those first.
The bank bench ran on a copy of the bank RTL, outside the repository, with
one planted fault chosen by a plusarg:

.. list-table::
   :header-rows: 1

   * - Planted fault
     - Check
     - First line of the failing run
   * - ``rsp_write_retired`` dropped while a ``READ_DA`` is in S2
     - retire cycle
     - ``+test=reset``: ``BENCH FAIL cycle 1475: rsp_write_retired 0, expected 1``
   * - ``rsp_mac_hitbit`` not qualified by ``s4_mac_valid``
     - flags without a response
     - ``+test=directed``: ``BENCH FAIL cycle 1061: flags hit 0 ecc 00 hitbit 1 aged 0 without a response``
   * - buffer valids not cleared by the reset
     - buffer discarded by a reset
     - ``+test=reset``: ``BENCH FAIL cycle 1451: op 3 index 228: hit 0, expected 1``
   * - ``rsp_mac_key`` loaded for every valid response
     - key and data held between reading responses
     - none: every run passed

The last fault changes nothing at the ports where the specification defines
them, since the register it reloads still holds the key of the last read,
which ``rsp_mac_key`` already shows. The hold check and the faults that it
does catch are in the last section.

Survivors
---------

Four control mutants survive. None of them changes what the bank's ports show
under the specification, so no test can catch them.

``97``, ``106`` and ``110`` hold the enable of the bank's root clock gate at 1
(a whole term, or the whole enable). The gate is closed only when S2 to S5,
the response valids, ``rsp_write_retired``, the write buffer and the hit-bit
update are all empty. In such a cycle every register behind the gate would
load the value it already holds: the stage valids take 0 from stages that are
already 0, the response flags were cleared in the cycle in which
``rsp_mac_valid`` fell (the gate is still open then), and payload registers,
SRAMs and the hit-bit array are enabled only by a valid. An edge in such a
cycle changes nothing, so the gate's only effect is power and the mutants are
equivalent in function. The command's proof did not finish within its time
(the 1,024 hit bits and ten SRAMs), so they count as survivors. The port
behaviour that the gate could break, a request answered three cycles after it
is sampled however long the bank was idle, is specified and checked by
``+test=directed``. The gate's effect shows only in the idle power ratio
(``make check-idle-power``).

``99`` removes the reset from ``s4_mac_valid``. The bank acts on the reset at
the second edge after ``rst_n`` falls; ``s4_mac_valid`` then keeps its value
for one more edge and takes S3's cleared valid at the third. In that cycle it
can start an age invalidate, a hit-bit update, or a load of ``rsp_mac_key``
and ``rsp_mac_data``, but the buffer, the hit bits and the response valids are
still held in reset at that edge, so only the key and data outputs move, and
the specification leaves them undefined from the start of a reset until the
first reading response. Under any reset of the specified minimum length (32
cycles, where two would do) the mutant is equivalent at the ports. Only a
reset of one cycle, outside the specification, would show it.

Left open
---------

An extra bench does not count at a release: the command notes 70% and 55% for
the top testbench alone, which is what binds there. For the bank to pass
``mutants`` at a release, ``designs/fib_bank.json`` would need the bank bench
as its own bench, and the bank's power would then come from that bench's
activity instead of the top's workload. That choice is not made here.
``WB_PEAK`` in the register map counts write credits in use; the bank bench
measures a buffer occupancy of 16 at the ports, which the engine's schedule
never reaches. A local Verilator build of the bank bench takes about 30
minutes on the loaded machine (its generated C++ is about 88 MB); the
command's own runs of coverage and mutants took 702 s and 1089 s in all.

Top-level runs
--------------

``signoff run signoff/fib_slice.toml --only design,bench -j 2`` still passes
all eleven runs (15 of 15 items, 28 s); nothing the top testbench uses changed.

The bank bench's hold check on a bad input
------------------------------------------

What a user of the bank may rely on is stated in the partition specification
(``doc/partitions.rst``, "Partition interfaces", section "Bank ports"):
``rsp_mac_key`` and ``rsp_mac_data`` change only with the response of a
reading operation (``READ_DA``, ``READ_SA``, ``READ_ENTRY``, ``AGE``) and hold
their values otherwise, and they are undefined from the edge at which a reset
takes effect until the first reading response after it. At a ``WRITE``,
``WRITE_RAW`` or ``NOP`` response (codes 0 and 7), and in a cycle without a
response, they therefore show the key and data of the last reading response.
The engine reads them only with a reading response ("Alfonsino-FIB:
architecture plan", section 4, Lookup pipeline, on the per-bank crossing:
"stored key 64 for maintenance reads").

Checks
~~~~~~

From the first reading response after each reset, in every cycle without a
reading response, ``check_outputs`` in ``tb/bank/fib_bank_tb.sv`` compares
``rsp_mac_key`` and ``rsp_mac_data`` with their values in the cycle before
and with the model's key and data of the last reading response, where the
model knows the entry and its word is correctable. The comparison with the
cycle before used to be armed from the first cycle after a reset, inside the
window that the specification leaves undefined; it is now armed by the first
reading response. Each run prints the number of cycles checked:

.. list-table::
   :header-rows: 1

   * - Run
     - Non-reading responses
     - Cycles without a response
   * - ``+test=directed``
     - 296
     - 1214
   * - ``+test=buffer``
     - 365
     - 389
   * - ``+test=reset``
     - 304
     - 337
   * - ``+test=random +seed=1``
     - 802
     - 417

Stimulus
~~~~~~~~

``+test=directed`` runs ``test_held_registers``: in each of eight rounds, an
entry, another row of its SRAM group and the same row of the next group are
written. Then come a read of the other row and a read of the entry; a
``WRITE`` of the entry with a new key and data, which drains into the row just
read; a ``WRITE_RAW`` of the other row; ``NOP`` with codes 0 and 7; a write of
the next group's row; 16 idle cycles, in which the root clock gate closes; an
SA read of the next group's row followed by writes of the entry and of that
row; a write of the entry, its read served by the write buffer, and two more
writes in the group; an age step followed two cycles later by a write and a
``NOP``; and reads of the new contents. ``+test=reset`` adds, in each of its
eight phases, reads of two entries in the two cycles before a reset, so that
one is at the compare stage and one at the SRAM edge when the reset takes
effect, then after the reset a write, a ``NOP`` and 0 to 7 idle cycles before
the first read, and a write and a ``NOP`` after that read.

Variants
~~~~~~~~

The variants were built in copies of ``rtl/`` and ``tb/`` outside the
checkout, with the variant chosen by a plusarg of the copy (Verilator, the
sign-off command's build line without coverage). Each of the four runs was
made from Verilator's zero start and from its all-ones start
(``+verilator+rand+reset+0`` and ``+1``), eight runs in all:

.. list-table::
   :header-rows: 1

   * - Variant of ``rtl/bank/fib_bank.sv``
     - Result
   * - none
     - 8 of 8 pass; the bench as it stands in the checkout passes its four
       runs in the sign-off runs below
   * - 1: both response registers loaded at every MAC response
       (``if (s4_reads || s4_mac_valid)``)
     - 8 of 8 pass
   * - 2: as 1, and the S4 read register loaded from the SRAM's read word at
       every MAC operation (``if (s3_mac_valid)``)
     - 8 of 8 fail, for example ``+test=directed``: ``BENCH FAIL cycle 1324:
       response of op 4 index 21: key 1ddcf514395e076d, expected
       12b9a174bab9794f of the last reading response (op 3 index 5)``
   * - 3: the key register inverted at every response of a non-reading
       operation (``else if (s4_mac_valid) rsp_mac_key <= ~rsp_mac_key``)
     - 8 of 8 fail, for example ``+test=directed``: ``BENCH FAIL cycle 1324:
       rsp_mac_key or rsp_mac_data changed without a reading response
       (response of op 4 index 21)``

Before, variant 3 failed at cycle 37, at the first write after the power-up
reset, inside the window that the specification leaves undefined; it now fails
at the first write after a reading response. The new directed case alone was
run too, by a plusarg of the copy that runs only ``test_held_registers`` after
the tables are filled (from cycle 1318), from both starts: it passes on the
RTL and on variant 1, and fails on variants 2 and 3 at its first write after a
read (``BENCH FAIL cycle 1338: response of op 4 index 116: key
37bdfa0f5b3ec961, expected 1e7175620dbe6aa1 of the last reading response (op 1
index 116)`` on variant 2, 915 failed checks in all; 437 on variant 3).

Variant 1 is equivalent at the ports wherever the specification defines
them. The S4 read register (``s4_stored_key``, ``s4_stored_data``) loads only
with a reading operation at its SRAM edge, and that operation's response loads
the response registers from it at the next edge, unless a reset takes effect
at that edge. So from the first reading response after a reset, whenever S4
holds no reading operation, the response registers already hold the S4 read
register's key and corrected data, and the extra load of variant 1 writes the
values they hold. This was proved with SymbiYosys on a copy of the bank (yices,
k-induction of depth 3; SRAM outputs free; the root clock gate taken as the plain clock,
since a closed gate freezes the registers of the proof alike): with
``f_defined`` set by a reading response and cleared by the reset, ``f_defined
&& !s4_reads`` implies ``rsp_mac_key == s4_stored_key && rsp_mac_data ==
corrected_data``. Base case and induction passed; the same assertion fails at
step 1 on a copy with variant 2, so it is not vacuous. The proof's script and the copy
it ran on are not in the checkout; the statement above rests on that one run.

Variant 1 differs from the RTL only inside the undefined window: a read at the
SRAM edge when the reset takes effect loads the S4 read register and is never
answered, and if the first request after the reset reads nothing, variant 1
shows that read's key and data at its response, where the RTL keeps the ones
it had. The new ``+test=reset`` case makes exactly this happen. With the
comparison with the cycle before armed from the first cycle after a reset, as
it was (by a plusarg of the copy only), ``+test=reset`` fails on variant 1 from
both starts, in the new case of each of the eight phases (first ``BENCH FAIL
cycle 1630: rsp_mac_key or rsp_mac_data changed without a reading response
(response of op 4 index 228)``, in phase 0, whose requests after the reset run
from cycle 1626 to 1635), and passes on the RTL; the other runs pass on both.
That check would fail a design that meets the specification, so the bench
does not make it, and variant 1 stays uncaught: under the specification it is
not a fault. Making it one would take a statement of the two registers across
a reset in the specification.

Sign-off runs with this bench
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/fib_bank.toml --only lock,design,bench -j 4`` passed:
``lock`` 2 of 2 items, ``design`` 14 of 14, ``bench`` 14 of 14 (the top
testbench; the bank bench is an extra bench and runs under ``coverage`` and
``mutants``). ``signoff run signoff/fib_bank.toml --only mutants -j 4`` gave
``PASS  mutants      2 of 2 items passed, 1008 s`` with the same draw and
figures as before: all 30 of 30 caught (100%), control 16 of 20 (80%), the
survivors 97, 99, 106 and 110, and each of the 54 mutants with the same
verdict as in the run under Results. With no mutant on, the four bank-bench
runs passed, with the counts in the first table of this section.
