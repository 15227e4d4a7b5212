Interface
=========

The slice takes one parsed header at a time on a valid-only bus and returns one
result for it, in arrival order, a fixed number of cycles after the header is
launched. It has no backpressure. Software reaches the tables and the
configuration through a four-phase register port on its own clock. This page
gives everything that is seen at the ports and in the registers, and it is the
document that the testbench is written from. Bit positions are also held in
``rtl/fib_pkg.sv``.

Ports
-----

.. list-table:: ``fib_slice`` ports
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.125 GHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low; asserted asynchronously, released through a synchronizer
   * - ``hdr_valid``
     - in
     - 1
     - clk
     - a header is present this cycle
   * - ``hdr_data``
     - in
     - 256
     - clk
     - parsed header, see `Header`_
   * - ``res_valid``
     - out
     - 1
     - clk
     - a result is present this cycle
   * - ``res_data``
     - out
     - 192
     - clk
     - lookup result, see `Result`_
   * - ``reg_clk``
     - in
     - 1
     -
     - register clock, 125 MHz, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - register-port reset, active low
   * - ``reg_req``
     - in
     - 1
     - reg_clk
     - request level, held until ``reg_ack`` rises
   * - ``reg_write``
     - in
     - 1
     - reg_clk
     - 1 for a write, 0 for a read; stable while ``reg_req`` is high
   * - ``reg_addr``
     - in
     - 16
     - reg_clk
     - word address; stable while ``reg_req`` is high
   * - ``reg_wdata``
     - in
     - 32
     - reg_clk
     - write data; stable while ``reg_req`` is high
   * - ``reg_ack``
     - out
     - 1
     - reg_clk
     - acknowledge level, held until ``reg_req`` falls
   * - ``reg_rdata``
     - out
     - 32
     - reg_clk
     - read data, valid while ``reg_ack`` is high after a read
   * - ``scan_en``
     - in
     - 1
     - clk
     - scan shift enable; 0 in functional mode
   * - ``scan_in``
     - in
     - 48
     - clk / reg_clk
     - scan chain inputs; chain 47 is on ``reg_clk``
   * - ``scan_out``
     - out
     - 48
     - clk / reg_clk
     - scan chain outputs; 0 in the RTL, driven by the chains after scan insertion

Header
------

``hdr_data`` carries the fields below. The parser spaces headers at least three
cycles apart, and at least six cycles after an IPv6 header. A header that comes
closer is outside the contract.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 47:0
     - ``da``
     - destination MAC address
   * - 95:48
     - ``sa``
     - source MAC address
   * - 107:96
     - ``vlan``
     - VLAN ID
   * - 113:108
     - ``port``
     - ingress port, 0 to 63
   * - 115:114
     - ``l3``
     - 0 none, 1 IPv4, 2 IPv6, 3 is treated as none
   * - 179:116
     - ``ip``
     - IPv4 destination in bits 179:148 (bits 147:116 are then ignored), or the upper 64 bits of the IPv6 destination
   * - 211:180
     - ``tag``
     - opaque, returned in the result
   * - 255:212
     - reserved
     - not read; the parser's format leaves them for later fields

Result
------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Value
   * - 31:0
     - ``tag``
     - the header's tag
   * - 32
     - ``da_hit``
     - the key {vlan, da} is in the MAC table (an entry with an uncorrectable error does not count)
   * - 33
     - ``mcast``
     - ``da_hit`` and the entry's ``mcast`` bit
   * - 34
     - ``flood``
     - lookups enabled and not ``da_hit``
   * - 35
     - ``sa_hit``
     - the key {vlan, sa} is in the MAC table, for an individual or a group SA
   * - 36
     - ``move``
     - ``sa_hit``, the SA is an individual address, and the entry's port differs from the ingress port
   * - 37
     - ``learn_drop``
     - a learn event was needed and the learn queue was full
   * - 38
     - ``l3_valid``
     - ``da_hit``, the entry's ``router`` bit, and ``l3`` is IPv4 or IPv6
   * - 39
     - ``lpm_hit``
     - ``l3_valid`` and some prefix matched
   * - 46:40
     - ``prefix_len``
     - length of the longest matching prefix when ``lpm_hit``, else 0
   * - 47
     - ``ecc_corrected``
     - the DA or SA entry that matched had a single-bit error, which was corrected
   * - 48
     - ``ecc_uncorrectable``
     - the DA or SA key matched an entry with a double-bit error
   * - 49
     - ``drop``
     - DA entry's ``drop`` bit when ``da_hit``
   * - 50
     - ``cpu``
     - DA entry's ``cpu`` bit when ``da_hit``
   * - 59:51
     - ``class``
     - DA entry's ``class`` when ``da_hit``
   * - 63:60
     - reserved
     - 0
   * - 127:64
     - ``port_map``
     - egress port map, see below
   * - 191:128
     - ``next_hop``
     - next-hop table entry when ``lpm_hit``, else 0

The egress port map is chosen in this order:

#. ``l3_valid``: one-hot of ``next_hop[5:0]`` when ``lpm_hit``, else 0.
#. ``flood``: all ports but the ingress port.
#. ``mcast``: the multicast table entry of the DA entry's group, with the ingress port cleared.
#. ``da_hit``: one-hot of the DA entry's port, with the ingress port cleared (so 0 when the station is on the ingress port).
#. otherwise 0 (lookups disabled).

While ``CTRL.lookup_enable`` is 0 at launch, the result carries the tag and all
other bits are 0, and no learn event is made. ``CTRL.learn_enable`` is taken 12
cycles after ``lookup_enable``, when the SA lookup returns.

Latency and order
-----------------

A header is registered at ``hdr_valid`` and launched at the next boundary of
the three-cycle frame, so it waits 0 to 2 cycles. Its result leaves exactly
``LAUNCH_TO_RESULT`` cycles after launch, so 1 + ``LAUNCH_TO_RESULT`` to
3 + ``LAUNCH_TO_RESULT`` cycles after ``hdr_valid``. The value is given in
`Measured figures`_. Results leave in header order, one for each accepted
header, and ``res_valid`` is 1 for exactly one cycle per result.

MAC table
---------

The MAC table has four ways of 1,024 entries. Way ``w`` is held in bank ``w``.
The key {vlan, mac} (60 bits) is hashed by a fixed H3 function per way to a
10-bit index (`Hash functions`_). An entry holds a key word and a data word. An
entry whose ``valid`` bit is 0 is empty, whatever the rest of its key word and
its data word hold.

.. list-table:: MAC key word (64 bits)
   :header-rows: 1

   * - Bits
     - Field
   * - 47:0
     - MAC address
   * - 59:48
     - VLAN ID
   * - 60
     - ``valid``
   * - 61
     - ``static``: never aged, never changed by learning
   * - 63:62
     - reserved, written 0

.. list-table:: MAC data word (27 bits, stored with 7 SEC-DED check bits)
   :header-rows: 1

   * - Bits
     - Field
   * - 5:0
     - ``port``
   * - 13:6
     - ``group``: multicast table index
   * - 14
     - ``mcast``
   * - 15
     - ``router``: the DA is the switch's own; route the packet
   * - 16
     - ``drop``
   * - 17
     - ``cpu``: copy to the CPU
   * - 26:18
     - ``class``

The stored data word is 34 bits: bits 26:0 are the data and bits 33:27 the
check bits of an extended Hamming code (`SEC-DED code`_). A single-bit error is
corrected on every read. A lookup that finds a double-bit error in an entry
whose key matches reports ``ecc_uncorrectable`` and treats the entry as a miss,
and the engine then invalidates the entry and counts it in
``ECC_UNCORRECTABLE``. The invalidate goes through the learn queue, where it
takes a place and counts in the occupancy (``STATUS``) and in ``LQ_PEAK`` like
a learn event. An invalidate that finds the queue full is not kept and counts
nothing in ``LEARN_DROPPED``. The entry then stays in the table with its error,
and lookups treat it as a miss, until a later lookup of its key queues the
invalidate again or a maintenance operation writes the entry. A learn event or
``MAC_CMD`` insert of the same key invalidates or overwrites it, and one of
another key overwrites it when it is the free way that the insert takes (the
lowest free way of the key's candidates, or the free place at the end of a move
chain). Either counts it in ``ECC_UNCORRECTABLE``. An age step (counted in
``AGED``), a ``MAC_CMD`` delete or raw write and the invalidate sweep can also
remove or overwrite it, and count nothing in ``ECC_UNCORRECTABLE``.

Learning
~~~~~~~~

With ``CTRL.learn_enable`` set, a lookup whose SA is an individual address and
misses, or hits a non-static entry on another port, puts a learn event (vlan,
sa, port) in the 32-entry learn queue. A full queue drops the event, sets
``learn_drop`` and counts it in ``LEARN_DROPPED``. Learn events wait in the
queue while the invalidate sweep runs, and a full queue drops them. The engine
takes one event at a time:

#. It reads the four candidate entries of the key. A candidate with a
   double-bit error counts as free.
#. A candidate with an uncorrectable error and the same key is invalidated,
   counted in ``ECC_UNCORRECTABLE``, and the key is then inserted as new.
#. A valid candidate with the same key is updated with the new port if it is
   not static, and left as it is if it is static or already on that port.
#. Otherwise the key is written into the lowest empty way, with data
   {port, all other fields 0} and ``static`` 0.
#. With no empty way, a cuckoo move chain. The key takes its candidate in the
   first-victim way ``F`` (below), and the entry held there is the first
   victim. Each victim moves to the lowest-numbered of its other three
   candidates that is free (invalid, or with a double-bit error). If none is
   free, it moves to the lowest-numbered of them that is not on the path, and
   the entry held there is the next victim. The path is the places of this
   insert's victims, the first of which is the key's own place; a place that
   an earlier insert wrote does not count. A chain makes at most four moves.
   The writes run from the free entry back to the key's place, so each victim
   is written to its new place before its old place is overwritten. A victim
   is written with its corrected data and fresh check bits. An insert
   whose fourth victim has no free candidate finds no place: it counts in
   ``INSERT_FAILED``, and the table is left as it was.

The first-victim way ``F`` is 0 after a core reset. It steps by one (from 3
back to 0) at every insert that starts a move chain, a learn insert or a
``MAC_CMD`` insert, whether the chain then places the key or finds no place.
An insert that finds the key or a free way leaves ``F`` as it is, and so does
a learn event dropped at a full queue. ``F`` cannot be read. Software that
keeps a copy of the MAC table counts the chains started since the core reset,
which are the inserts that found all four candidates held by other keys
without a double-bit error.

For example, with ``F`` = 1, a key K whose four candidates are held takes way
1, and the entry A there is the first victim. A's candidates in ways 0, 2 and
3 are held, so A moves to way 0 and the entry B there is the second victim.
B's candidate in way 1 is K's place, which is on the path, so with its ways 2
and 3 held B moves to way 2, and the entry C there is the third victim, even
if the previous chain wrote C there. If C has a free candidate, C, B and A are
written to their new places in that order, then K, and ``MOVES`` rises by 3.
The next chain starts in way 2.

Every write by learning, a move or the register port sets the entry's hit bit.
An SA hit sets its entry's hit bit.

A source address whose I/G bit is set (bit 40 of the key, the least
significant bit of the first octet) is a group address: broadcast or
multicast. No station sends from one, so such a frame is never learned. Its
SA is read like a DA: ``sa_hit`` still reports whether the key is in the
table, but the frame reports no ``move`` and no ``learn_drop``, queues no
learn event, counts nothing in ``STATION_MOVES`` or ``LEARNED``, and sets no
hit bit. A configured entry for a group address (01:00:5e:00:00:fb, or
ff:ff:ff:ff:ff:ff) is therefore never overwritten by such frames, and traffic
does not keep it from aging: software sets its ``static`` bit. An SA key with a
double-bit error is still invalidated and counted as for any lookup.

An SA-learned key is visible to lookups no later than ``LEARN_VISIBLE`` cycles
after its header's launch, given an empty learn queue and no move chain. Before
that, a lookup of the key may hit or miss (the order is free).

Aging
~~~~~

With ``CTRL.age_enable`` set, an age step falls due once every
``AGE_PERIOD`` + 1 frames and runs on the next entry of a sweep over all 4,096
entries, with the way changing fastest (way 0 to 3 of index 0, then of index 1,
and so on). A step that falls due while the previous one still waits is merged
with it, and age steps alternate with other waiting maintenance operations, so
under load a sweep takes longer than 4,096 x (``AGE_PERIOD`` + 1) frames. No
entry is skipped. Clearing ``age_enable`` drops a pending step and restarts the
prescaler. When ``age_enable`` is set again, the sweep goes on where it
stopped. A core reset starts it at way 0 of index 0. An age step tests the
entry's hit bit and clears it. A valid non-static entry whose bit was clear is
invalidated and counted in ``AGED``. An SA lookup of an individual address at
the entry's index in the frame after its age step keeps the entry, whether or
not it hits. An entry is thus removed after one to two sweeps without an SA
hit, unless such a lookup of another address follows each of its age steps.

Requests that meet
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - lookup and an insert, move or register write of the same entry
     - a lookup issued by the engine after the write sees it, key and data together; one issued before sees the old entry. The old or the new entry is seen, never a mix.
   * - lookup and an age invalidate of the same entry
     - lookups launched in the frames up to the one after the age step see the entry; later ones do not
   * - age step and an SA hit on the entry in the same or the next frame
     - the entry stays
   * - two learn events for one key
     - the first inserts it; the second finds it and is dropped as a duplicate, or updates the port
   * - register insert or delete and learning of the same key
     - both are maintenance operations, run one at a time in the order that they reach the engine; a ``MAC_CMD`` write waits for the learn events queued before it reached the engine. A ``MAC_CMD`` write that the front end accepts at once (no transfer cut by ``reg_rst_n`` still pending, ``rst_n`` high) reaches the engine within 2 ``reg_clk`` cycles after ``reg_req`` rises, and a learn event 15 cycles after its header's launch; of two that arrive in the same cycle, the learn event goes first. The later one wins: an insert after a learn event replaces the learned entry, and a learn event after an insert updates the port of a non-static entry (a station move) or leaves a static one; a learn event after a delete inserts the key again
   * - register delete and lookups
     - a lookup issued by the engine after the delete's writes misses; one issued before sees the old entry
   * - register trie write and lookups
     - the write uses the lane's free cycle; lookups launched after the acknowledge see the new node
   * - register write to the prefix, next-hop or multicast table and lookups
     - the write uses a cycle that lookups leave free; lookups whose read comes after it see the new entry

Longest-prefix match
--------------------

The first-level table (2,048 entries) is indexed by {is_ipv6, ip[63:54]}.

.. list-table:: First-level entry (39 bits)
   :header-rows: 1

   * - Bits
     - Field
   * - 9:0
     - ``nh``: next-hop index of the best prefix of length 10 or less
   * - 10
     - ``nh_valid``
   * - 14:11
     - ``len``: that prefix's length, 0 to 10
   * - 22:15
     - ``node``: level-0 trie node in lane 0
   * - 23
     - ``node_valid``
   * - 38:24
     - reserved, written 0

The trie has 14 levels of stride 4. Level ``L`` covers address bits
``63-10-4L`` down to ``60-10-4L`` (bits below bit 0 read as 0) and lives in lane
``L mod 8``: bank ``(L mod 8)/2``, trie memory ``L mod 2``. IPv4 walks levels 0
to 5 (its address is in bits 63:32), IPv6 levels 0 to 13.

.. list-table:: Trie node (64 bits)
   :header-rows: 1

   * - Bits
     - Field
   * - 14:0
     - ``internal``: prefix bitmap, bit ``2^j - 1 + (nibble >> (4-j))`` for a prefix of ``j`` more bits, ``j`` = 0 to 3
   * - 30:15
     - ``external``: bit ``n`` set when the child for nibble ``n`` exists
   * - 38:31
     - ``child``: node index, in the next level's lane, of the first child
   * - 48:39
     - ``result``: next-hop index of the first internal prefix
   * - 49
     - ``valid``
   * - 50
     - ``parity``: even parity over bits 50:0
   * - 63:51
     - reserved, written 0

At a valid node with good parity and nibble ``n``, the longest internal prefix
``j`` whose bit is set gives next-hop index ``result + popcount(internal
below that bit)`` and length ``10 + 4L + j``; it replaces the best match so
far. If ``external[n]`` is set, the walk goes on to node ``child +
popcount(external below bit n)`` (modulo 256) of the next level. Otherwise, or
at an invalid node or one with bad parity (counted in ``TRIE_PARITY``), the walk
ends. Prefix lengths are at most 32 for IPv4 and 64 for IPv6; software must not
store longer ones. A prefix of length 10 held both in the first-level entry and
as bit 0 of the level-0 node is taken from the node. A trie read through the
register port returns node bits 63:51 as 0.

Register map
------------

Addresses are word addresses. Reads of an unlisted address return 0 and writes
to it are ignored; both are acknowledged. Bits outside a register's fields read
0. No register has a side effect on read. Writes to a ``_CMD`` register are
acknowledged only when the table access is done, so software can poll nothing
and still keep order.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x0000
     - ``ID``
     - RO
     - 0x46420001
     - block identifier
   * - 0x0001
     - ``SCRATCH``
     - RW
     - 0
     - no function; in the core domain, so cleared by ``rst_n`` and kept by ``reg_rst_n``
   * - 0x0004
     - ``TBL_CMD``
     - RW
     - 0
     - [31] write, [25:24] table (0 prefix, 1 next-hop, 2 multicast), [10:0] index
   * - 0x0005
     - ``TBL_DATA0``
     - RW
     - 0
     - entry bits 31:0
   * - 0x0006
     - ``TBL_DATA1``
     - RW
     - 0
     - entry bits 63:32 (prefix table: 38:32)
   * - 0x0100
     - ``CTRL``
     - RW
     - 0
     - [0] ``lookup_enable``, [1] ``learn_enable``, [2] ``age_enable``
   * - 0x0101
     - ``AGE_PERIOD``
     - RW
     - 0
     - frames between age steps, less one (32 bits)
   * - 0x0102
     - ``SWEEP``
     - RW
     - 0
     - write 1 to bit 0 to start the invalidate sweep; reads 1 while it runs
   * - 0x0103
     - ``STATUS``
     - RO
     - 0
     - [0] sweep running, [6:1] learn queue occupancy, [7] a maintenance operation is in flight
   * - 0x0108
     - ``MAC_CMD``
     - RW
     - 0
     - [31] write, [30] raw, [29] delete, [11:10] way, [9:0] index; see `MAC commands`_
   * - 0x0109
     - ``MAC_DATA0``
     - RW
     - 0
     - key word bits 31:0
   * - 0x010A
     - ``MAC_DATA1``
     - RW
     - 0
     - key word bits 63:32
   * - 0x010B
     - ``MAC_DATA2``
     - RW
     - 0
     - data word bits 26:0 (raw: stored word bits 31:0); all 32 bits are kept for a raw write, and an insert uses bits 26:0
   * - 0x010C
     - ``MAC_DATA3``
     - RW
     - 0
     - raw: stored word bits 33:32 in [1:0]; after a read: [0] corrected, [1] uncorrectable, [2] hit bit, [3] 0; an insert or delete by key changes only [3], which is 1 when the insert found no place; a raw write changes no data register
   * - 0x0110
     - ``TRIE_CMD``
     - RW
     - 0
     - [31] write, [10:8] lane, [7:0] node
   * - 0x0111
     - ``TRIE_DATA0``
     - RW
     - 0
     - node bits 31:0
   * - 0x0112
     - ``TRIE_DATA1``
     - RW
     - 0
     - node bits 63:32
   * - 0x0120
     - ``LEARNED``
     - RO
     - 0
     - keys inserted by learning
   * - 0x0121
     - ``MOVES``
     - RO
     - 0
     - cuckoo moves, of learn and register inserts
   * - 0x0122
     - ``INSERT_FAILED``
     - RO
     - 0
     - learn and register inserts that found no place
   * - 0x0123
     - ``LEARN_DROPPED``
     - RO
     - 0
     - learn events dropped at a full queue
   * - 0x0124
     - ``AGED``
     - RO
     - 0
     - entries removed by aging
   * - 0x0125
     - ``ECC_CORRECTED``
     - RO
     - 0
     - single-bit errors corrected in the DA or SA entry that a lookup uses, and in every valid entry read by a learn event or ``MAC_CMD`` insert (with its move chain), a ``MAC_CMD`` delete or read, or an invalidate; age steps count none
   * - 0x0126
     - ``ECC_UNCORRECTABLE``
     - RO
     - 0
     - entries invalidated for a double-bit error
   * - 0x0127
     - ``STATION_MOVES``
     - RO
     - 0
     - port updates by learning
   * - 0x0128
     - ``TRIE_PARITY``
     - RO
     - 0
     - trie nodes with bad parity met by lookup walks; every IPv4 or IPv6 header launched with ``lookup_enable`` walks from its first-level entry's node when ``node_valid`` is set, whether or not its DA routes; with lookups disabled nothing walks or counts
   * - 0x0129
     - ``WB_PEAK``
     - RO
     - 0
     - peak write credits in use since reset (writes issued to bank ``b`` and not yet retired, counted from issue to the retire response), bank ``b`` in bits ``8b+4:8b``
   * - 0x012A
     - ``LQ_PEAK``
     - RO
     - 0
     - peak learn queue occupancy since reset

Counters are 32 bits, saturate, and are cleared only by the core reset.

A trie read or a table read returns the entry in the ``_DATA`` registers.

MAC commands
~~~~~~~~~~~~

Software changes the MAC table by key, so that a key is never held in two
ways. A write to ``MAC_CMD`` starts one of the commands below, and the write is
acknowledged when the command is done.

.. list-table::
   :header-rows: 1

   * - Bits 31, 30, 29
     - Command
     - Operation
   * - 0, x, x
     - read
     - reads the entry of ``way`` and ``index`` and returns the key word, the corrected data and the flags in ``MAC_DATA0`` to ``MAC_DATA3``
   * - 1, 0, 0
     - insert
     - writes the key in ``MAC_DATA1:0`` (bits 59:0, with ``static`` from bit 61; ``valid`` is set) with the data in ``MAC_DATA2`` and fresh check bits
   * - 1, 0, 1
     - delete
     - invalidates every copy of the key in ``MAC_DATA1:0`` (bits 59:0)
   * - 1, 1, x
     - raw write
     - diagnostic write of the entry of ``way`` and ``index``: the key word from ``MAC_DATA1:0`` and the 34-bit stored word from ``MAC_DATA3[1:0]`` and ``MAC_DATA2`` as given (for error injection); no other way is checked

An insert or a delete ignores ``way`` and ``index``. It is one maintenance
operation, like a learn event: the engine reads the four candidate entries of
the key, and no other maintenance operation runs until its last write has been
issued.

#. An insert replaces the lowest copy of the key that has no double-bit error
   and invalidates every other copy. With no such copy, it writes the key into
   the lowest free way (invalid, or with a double-bit error) and invalidates
   the copies with a double-bit error. With no free way, it starts a move
   chain in the victim order of `Learning`_ and steps the first-victim way as
   a learn insert does. An insert that finds no place
   counts in ``INSERT_FAILED``, sets ``MAC_DATA3`` bit 3 and leaves the table
   as it was. Copies of the key with a double-bit error, and an entry with a
   double-bit error that the key overwrites, count in ``ECC_UNCORRECTABLE``, as
   for a learn insert. A register insert does not count in ``LEARNED`` or
   ``STATION_MOVES``.
#. A delete writes every copy of the key invalid (key word 0). It counts
   nothing.

A raw write can leave a key in two ways, since it checks no other way. The
lookup then takes the lowest way without a double-bit error, and a later
insert or delete of the key by command removes the other copy.

The invalidate sweep writes every MAC entry invalid (key word 0). The SRAMs
power up with random contents, so software runs the sweep and writes the
prefix, trie, next-hop and multicast tables before it sets ``lookup_enable``.

Register port protocol
----------------------

``reg_req`` rises with ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable,
and stays high until ``reg_ack`` rises. ``reg_ack`` then stays high until
``reg_req`` falls, and falls at the first ``reg_clk`` rising edge at which
``reg_req`` is low. ``reg_rdata`` is valid while ``reg_ack`` is high after a
read. A new request may rise once ``reg_ack`` has fallen. A register access is
acknowledged within 16 ``reg_clk`` cycles, a ``TBL_CMD`` or ``TRIE_CMD`` access
within 64 ``reg_clk`` cycles, and the sweep start at once. A ``MAC_CMD`` access
waits for the learn events queued before it and for a running sweep, so it is
acknowledged within 512 ``reg_clk`` cycles when no sweep runs (32 queued
inserts with four-move chains take about 2,500 ``clk`` cycles). A ``MAC_CMD``
read made during the sweep therefore returns the entry as the sweep left it,
unless an event queued ahead of the read has written it since.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
     - Leaves
   * - ``rst_n``
     - 32 ``clk`` cycles
     - pipelines, write buffers, learn queue, maintenance state, registers and counters of the core domain
     - SRAM contents and the hit bits' meaning (the hit bits are cleared); the register front end
   * - ``reg_rst_n``
     - 4 ``reg_clk`` cycles
     - the register front end
     - the core domain and its tables

Headers are accepted from the sixth ``clk`` rising edge after ``rst_n`` rises;
a header at the fifth may get a result, and one before it gets none. After
``rst_n`` falls, ``res_valid`` can still be 1 at the first four ``clk`` edges,
and is 0 from the fifth until results of new headers leave. After
``reg_rst_n`` alone the front end accepts a new request only once the core has
seen the old one end, so a transfer cut by that reset never completes into the
next one. ``reg_rst_n`` rises with ``reg_req`` low.

A register access that ``reg_req`` holds across a core reset is always
acknowledged, and so is one whose ``reg_req`` first rises while ``rst_n`` is
low. The core acknowledges nothing while it is in reset. If the core had
acknowledged the access before the reset reached it, the acknowledge and the
read data are kept and the access is not repeated. The reset then treats what
the access wrote like any other content: a register goes back to its reset
value and a table entry keeps the new value, except that a MAC table write that
has not yet left its bank's write buffer is lost. The sweep after a core reset
clears the MAC table anyway. Otherwise the access runs again from its start
when the core leaves reset, on the registers as the reset left them:

.. list-table::
   :header-rows: 1

   * - Access held across the reset
     - Effect when it runs after the reset
   * - register write
     - the value is written
   * - register read
     - returns the register's value after the reset
   * - ``_CMD`` write
     - uses the data registers, which the reset has cleared, so a ``TRIE_CMD``
       or ``TBL_CMD`` write sets the node or entry to 0
   * - ``_CMD`` read
     - loads the entry into the data registers

The access is then acknowledged within its bound from `Register port
protocol`_, counted in ``reg_clk`` periods from the rise of ``rst_n``. Software
cannot tell which of the two cases happened, so after a core reset it writes
the data registers again and repeats every write that was in flight.

A core reset in the middle of a cuckoo move can leave a victim in two ways with
the same data, or a learned key missing, and it discards the writes still in
the write buffers. Software runs the invalidate sweep again after a core reset.

Hash functions
--------------

Way ``w`` maps the 60-bit key ``k`` to ``index[i] = ^(k & H[w][i])`` for
``i`` = 0 to 9, with bit 0 of the key the MAC's bit 0 and bits 59:48 the VLAN ID.

.. list-table:: Hash matrices ``H[w][i]`` (60-bit hexadecimal)
   :header-rows: 1

   * - i
     - way 0
     - way 1
     - way 2
     - way 3
   * - 0
     - ``F2800D6569E01B4``
     - ``3E1DA3F024C95BF``
     - ``76802B85C7F97BB``
     - ``31BD6F73645CC11``
   * - 1
     - ``06F949A3CEBD0B7``
     - ``4338DB77B728354``
     - ``89AF48E0D7DE654``
     - ``CA95BEF374A63C9``
   * - 2
     - ``69BBA40DDDCCAD6``
     - ``4175A80FFEA3352``
     - ``F299B8F9120E689``
     - ``E43FBF63D59254E``
   * - 3
     - ``DC162A6BF8906C3``
     - ``9774E11A59B73B4``
     - ``E716CAC90E22504``
     - ``57F0B8D58D5338D``
   * - 4
     - ``CCCFEE2B873C40E``
     - ``13B0CA3DEDC2853``
     - ``C985C99F576204E``
     - ``E6B1F65640DDAAA``
   * - 5
     - ``208BA58D97FE006``
     - ``2237F5562E7E4C3``
     - ``FC3CAC960011F8E``
     - ``57A914F41D82B9F``
   * - 6
     - ``942B05E77B9DE46``
     - ``D4D5A297AD77BCA``
     - ``09E71EAAD153E31``
     - ``9F087C394329C08``
   * - 7
     - ``BA9915DE3259902``
     - ``099AD97A5CED632``
     - ``A7F578DEADCB80D``
     - ``0A47CD6BA5CFB30``
   * - 8
     - ``BF76C2887C5D2B0``
     - ``B3948712DCA871E``
     - ``E08554E955CA23D``
     - ``2D4E82B02FC8EC6``
   * - 9
     - ``7EDA3F877C2F515``
     - ``554D8B5C6F31590``
     - ``C3D52D8A36B3439``
     - ``906DF6076B4065B``

SEC-DED code
------------

The 27 data bits and 6 Hamming check bits form a 33-bit code word with the
check bits at positions 1, 2, 4, 8, 16 and 32 and the data bits, in order, at
the other positions from 3 to 33. Check bit ``c[i]`` is the XOR of the data
bits whose position has bit ``i`` set. The seventh bit is the XOR of all 33.
The stored word holds the data in bits 26:0, ``c[5:0]`` in bits 32:27 and the
overall parity in bit 33.

Measured figures
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - ``LAUNCH_TO_RESULT``
     - 121 cycles, from the ``clk`` edge that launches the header to the edge at which ``res_valid`` is sampled as 1
   * - ``LEARN_VISIBLE``
     - 27 cycles
