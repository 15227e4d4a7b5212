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
     - check bits of the specification's code, DR-1 drains one and two cycles after a read, DR-4, DR-2 patterns, writes after an age step, two entries of one index, static entries, single-bit errors at every stored bit and double-bit errors, every trie node bit, a request after idle cycles
   * - ``+test=buffer``
     - in each SRAM group, 16 age steps in consecutive cycles with every credit in use, then ``READ_ENTRY``, ``READ_DA`` and ``READ_SA`` of every buffered entry while the buffer stays full, then 16 drains in 16 cycles; age steps, writes and reads in a repeating pattern that grows the buffer to 16 with writes in every other slot and writes to indices already buffered; retire order across four groups
   * - ``+test=reset``
     - at eight phases, a reset with SA reads of set hit bits in flight, and with invalidates and a write buffered (all but the oldest are discarded), then an access at the first accepted edge; random traffic cut by a reset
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

The last fault changes nothing at the ports, since the register it reloads
still holds the key of the last read, which ``rsp_mac_key`` already shows. The
hold check has therefore not yet been seen to fail on a bad input, and stays
open until a fault that moves the key or data outside a reading response is
planted.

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

The bank bench checks each cycle that ``rsp_mac_key`` and ``rsp_mac_data``
change only with the response of a reading operation (``tb/bank/fib_bank_tb.sv``,
"key and data change only with the response of a reading operation"). It was
run against two hand-made variants of ``rtl/bank/fib_bank.sv`` in a copy of
the RTL outside the checkout (Verilator, the sign-off command's build line
without coverage, ``+test=directed``, ``buffer``, ``reset`` and ``random
+seed=1``):

* the key register inverted at every response of a non-reading operation
  (``else if (s4_mac_valid) rsp_mac_key <= ~rsp_mac_key``): every run fails at
  cycle 37, ``rsp_mac_key or rsp_mac_data changed without a reading
  response``;
* both registers loaded at every MAC response, reading or not
  (``if (s4_reads || s4_mac_valid)``): every run passes. The non-reading
  operations are the two writes, which leave the SRAM's read word as it was,
  so the registers take the value they already hold; whether that holds in
  every case was not established, and no run shows the variant differing.
