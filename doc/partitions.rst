Partition interfaces
====================

The slice is built as one top (``fib_slice``), one engine partition
(``fib_engine``, instance ``u_engine``) and four copies of one bank partition
(``fib_bank``, instances ``u_bank0`` to ``u_bank3``). Every partition runs on
``clk`` alone. Each gets ``rst_n`` from the top's reset pipeline as a
synchronous, active-low reset that is released in the same cycle everywhere.
Every partition port is registered on both sides: a partition drives its
outputs from flops and samples its inputs into flops, and the top places one
register stage (the crossbar stage) on every engine-bank path.

Bank access
-----------

A bank access takes exactly seven cycles from the engine's request register to
its response register, for every bank:

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
     - Level
   * - 0
     - engine request register, drives ``bN_req_*``
     - engine
   * - 1
     - crossbar request stage
     - top
   * - 2
     - bank input register (S2), samples ``req_*``
     - bank
   * - 3
     - SRAM clock edge, and the write-buffer match register (S3)
     - bank
   * - 4
     - SRAM read register (S4)
     - bank
   * - 5
     - compare, SEC-DED and bypass select register (S5), drives ``rsp_*``
     - bank
   * - 6
     - crossbar response stage
     - top
   * - 7
     - engine response register, samples ``bN_rsp_*``
     - engine

A trie level step takes eight cycles: seven of access and one of node decode,
so the request for level ``L+1`` is registered at edge 8 of level ``L``.

Bank ports
----------

.. list-table:: ``fib_bank``
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``, ``rst_n``
     - in
     - 1
     - clock and synchronous reset
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     - scan chains (``scan_out`` is 0 in the RTL)
   * - ``req_mac_valid``
     - in
     - 1
     - a MAC operation
   * - ``req_mac_op``
     - in
     - 3
     - operation code (below)
   * - ``req_mac_index``
     - in
     - 10
     - entry index: SRAM group ``index[9:8]``, row ``index[7:0]``
   * - ``req_mac_key``
     - in
     - 64
     - key word: for reads, bits 59:0 are the key to compare; for writes the whole word to store
   * - ``req_mac_data``
     - in
     - 34
     - for ``WRITE``, the data in bits 26:0 (check bits are made in the bank); for ``WRITE_RAW`` the stored word
   * - ``req_trie_valid``
     - in
     - 2
     - an access to trie memory 0 or 1
   * - ``req_trie_write``
     - in
     - 2
     - the access is a write
   * - ``req_trie_addr0``, ``req_trie_addr1``
     - in
     - 8
     - node address in trie memory 0 and 1
   * - ``req_trie_wdata``
     - in
     - 64
     - node to write (one write word for both memories)
   * - ``rsp_mac_valid``
     - out
     - 1
     - response to a MAC operation
   * - ``rsp_mac_hit``
     - out
     - 1
     - the entry is valid and its key equals the request's (any operation but ``AGE``)
   * - ``rsp_mac_ecc``
     - out
     - 2
     - [0] a single-bit error was corrected, [1] a double-bit error; only for a valid entry
   * - ``rsp_mac_data``
     - out
     - 27
     - corrected data word
   * - ``rsp_mac_key``
     - out
     - 64
     - stored key word
   * - ``rsp_mac_hitbit``
     - out
     - 1
     - the entry's hit bit before this operation
   * - ``rsp_mac_aged``
     - out
     - 1
     - ``AGE`` only: the entry was invalidated
   * - ``rsp_write_retired``
     - out
     - 1
     - one write-buffer entry drained this cycle (one credit back)
   * - ``rsp_trie_valid``
     - out
     - 2
     - a trie read response for memory 0 or 1
   * - ``rsp_trie_node0``, ``rsp_trie_node1``
     - out
     - 64
     - node read from trie memory 0 and 1, all 64 bits as stored

.. list-table:: MAC operations
   :header-rows: 1

   * - Code
     - Name
     - Action
   * - 0
     - ``NOP``
     - none (also codes 7)
   * - 1
     - ``READ_DA``
     - read, compare, respond
   * - 2
     - ``READ_SA``
     - as ``READ_DA``, and on a hit set the entry's hit bit
   * - 3
     - ``READ_ENTRY``
     - as ``READ_DA``; the engine uses the stored key
   * - 4
     - ``WRITE``
     - write key word and data (fresh check bits) through the write buffer; set the hit bit
   * - 5
     - ``WRITE_RAW``
     - write key word and the 34-bit stored word as given; set the hit bit
   * - 6
     - ``AGE``
     - at S5 test and clear the hit bit; if it was clear, the entry is valid and not static, and no ``READ_SA`` of the same index is in S2 or S3, write the stored key word with ``valid`` 0, and the stored data word as read, into the write buffer in the same cycle. A write of the same index one cycle after the ``AGE``, or any write two cycles after it, also cancels the invalidate, so that one cycle never needs two buffer entries (the engine's three-cycle spacing of maintenance operations never does this)

Every write enters the write buffer (``WB_DEPTH`` entries) and is seen by every
later read at once: a read's buffer match is taken at its SRAM edge (S3) from
the newest matching entry, key and data together, and carried down with the
read. ``WRITE`` and ``WRITE_RAW`` enter the buffer at S3; the ``AGE``
invalidate at S5. A read sees the entries that entered before its SRAM edge,
so a write is seen by the requests sampled after it, and an ``AGE`` invalidate
by the requests sampled three or more cycles after the ``AGE``.

Entries drain one at a time, in the order in which they entered. At each SRAM
edge the oldest entry, if it entered at an earlier edge, is written into its
group's key and data SRAMs unless the request in S2 reads that group
(``READ_DA``, ``READ_SA``, ``READ_ENTRY`` or ``AGE`` of an index in the group).
An entry behind the oldest one waits even when its own group is idle.
``rsp_write_retired`` is registered at the edge that writes the entry, so it is
1 for one cycle for each entry drained, two cycles ahead of the response of the
request that was in S2. ``WRITE``, ``WRITE_RAW`` and ``NOP`` read no group, so
the oldest entry always drains in a write's cycle and a write never makes a
buffer that holds an entry deeper. Only ``AGE`` invalidates, entering while reads hold the oldest
entry's group, can fill it to ``WB_DEPTH``.

The engine holds one credit per entry, takes one for every ``WRITE``,
``WRITE_RAW`` and ``AGE``, gets it back from ``rsp_write_retired`` or from an
``AGE`` response with ``rsp_mac_aged`` 0, and issues no write at zero credits.

Every valid request gets a response. For an operation that reads nothing
(``WRITE``, ``WRITE_RAW``, ``NOP``) ``rsp_mac_hit``, ``rsp_mac_ecc`` and
``rsp_mac_aged`` are 0. ``rsp_mac_hit``, ``rsp_mac_ecc``, ``rsp_mac_hitbit``
and ``rsp_mac_aged`` are 0 in every cycle in which ``rsp_mac_valid`` is 0, so
a receiver may use them without qualifying them. ``rsp_mac_key`` and
``rsp_mac_data`` change only with the response of a reading operation
(``READ_DA``, ``READ_SA``, ``READ_ENTRY``, ``AGE``) and hold their values
otherwise. The bank's root clock gate is not seen at the ports: a request is
answered three cycles after it is sampled however long the bank was idle.

The bank registers ``rst_n`` once more inside, so a reset takes effect at the
second rising edge after ``rst_n`` falls, and the bank accepts requests from
the second rising edge after ``rst_n`` rises; the crossbar stage in front of
it leaves reset in the same cycle as the bank's ports, so nothing arrives
earlier. From the edge at which the reset takes effect, ``rsp_mac_valid``,
``rsp_trie_valid``, ``rsp_write_retired`` and the response flags are 0 and no
request is answered. The reset clears the hit bits and discards the entries in
the write buffer, except that the oldest one may still be written into its
SRAMs at the edge at which the reset takes effect, with no
``rsp_write_retired``. ``rsp_mac_key`` and ``rsp_mac_data`` are undefined from
that edge until the first reading response after the reset.

A write of a trie memory takes effect at its SRAM edge, so a read sampled one
cycle later returns the new node. The bank does not interpret a node: every
bit, reserved ones included, is returned as written. The engine writes a lane
only in that lane's free cycle.

Engine ports
------------

.. list-table:: ``fib_engine``
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``, ``rst_n``
     - in
     - 1
     - clock and synchronous reset
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     - scan chains
   * - ``lkp_valid``
     - in
     - 1
     - a lookup; only in cycles where the frame counter is 0
   * - ``lkp_da``, ``lkp_sa``
     - in
     - 48
     - MAC addresses
   * - ``lkp_vlan``
     - in
     - 12
     - VLAN ID
   * - ``lkp_port``
     - in
     - 6
     - ingress port
   * - ``lkp_l3``
     - in
     - 2
     - L3 type
   * - ``lkp_ip``
     - in
     - 64
     - address, IPv4 in bits 63:32
   * - ``lkp_fl``
     - in
     - 24
     - first-level entry bits 23:0
   * - ``lres_valid``
     - out
     - 1
     - lookup result, ``ENGINE_LATENCY`` cycles after ``lkp_valid``
   * - ``lres_flags``
     - out
     - 19
     - result bits 50:32 as in the result format (``prefix_len`` included)
   * - ``lres_class``
     - out
     - 9
     - DA entry's class
   * - ``lres_port``
     - out
     - 6
     - DA entry's port
   * - ``lres_group``
     - out
     - 8
     - DA entry's multicast group
   * - ``lres_nh``
     - out
     - 10
     - next-hop index when ``lpm_hit``
   * - ``csr_req``
     - in
     - 1
     - one-cycle register access request, core clock
   * - ``csr_write``
     - in
     - 1
     - write
   * - ``csr_addr``
     - in
     - 8
     - register address less 0x100
   * - ``csr_wdata``
     - in
     - 32
     - write data
   * - ``csr_ack``
     - out
     - 1
     - one-cycle acknowledge
   * - ``csr_rdata``
     - out
     - 32
     - read data, with ``csr_ack``
   * - ``bN_req_*``
     - out
     -
     - bank ``N`` request, the bank's ``req_*`` ports
   * - ``bN_rsp_*``
     - in
     -
     - bank ``N`` response, the bank's ``rsp_*`` ports

The engine's frame counter counts 0, 1, 2 from reset. Frame slot 0 issues the
DA reads of a lookup in all four banks, slot 1 its SA reads, and slot 2 one
step of a MAC maintenance operation (up to one bank operation in each bank). A top
never sends ``csr_req`` again before ``csr_ack``.
