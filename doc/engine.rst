Engine structure
================

The engine is split into a lookup side and a maintenance side. The lookup side
(``fib_engine``, with ``fib_engine_sched``, ``fib_hash``, the trie lanes and the
result stage) owns the frame counter, the bank request registers and the
response registers. The maintenance side (``fib_engine_maint``) owns every
engine register of the register map, the learn queue, inserts and cuckoo moves,
aging, the invalidate sweep, the write credits and the register-port MAC and
trie accesses. Between them runs the interface below, all on ``clk``.

.. list-table:: ``fib_engine_maint`` ports
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - the engine's ungated clock, for the aging prescaler and the input registers that must see work arrive while the engine is idle
   * - ``gclk``
     - in
     - 1
     - the engine's clock after its root gate, for everything else
   * - ``rst_n``
     - in
     - 1
     - synchronous reset
   * - ``maint_busy``
     - out
     - 1
     - work is pending or in flight (a queued event, an operation, a register access, the sweep, an outstanding write credit, an age step due); with the registered reset it holds the engine's root gate open
   * - ``csr_req``, ``csr_write``, ``csr_addr``, ``csr_wdata``
     - in
     - 1, 1, 8, 32
     - the engine's register port, as at ``fib_engine``
   * - ``csr_ack``, ``csr_rdata``
     - out
     - 1, 32
     - acknowledge and read data
   * - ``lookup_enable``, ``learn_enable``
     - out
     - 1
     - ``CTRL`` bits 0 and 1
   * - ``ev_valid``
     - in
     - 1
     - a learn event from an SA response (kind, vlan, mac, port below)
   * - ``ev_kind``
     - in
     - 1
     - 0 learn (SA miss or station move), 1 scrub (a DA or SA key matched an entry with a double-bit error)
   * - ``ev_vlan``, ``ev_mac``, ``ev_port``
     - in
     - 12, 48, 6
     - the event's key and ingress port
   * - ``ev_full``
     - out
     - 1
     - the learn queue is full this cycle; an event pushed now is dropped and counted
   * - ``slot_maint``
     - in
     - 1
     - this cycle is frame slot 2: a bank operation given now is registered into the request registers
   * - ``m_valid``
     - out
     - 4
     - bank ``b`` gets a maintenance operation this slot
   * - ``m_op``, ``m_index``, ``m_key``, ``m_data``
     - out
     - 4 x (3, 10, 64, 34)
     - the operation for each bank, as the bank's ``req_mac_*``
   * - ``mrsp_valid``
     - in
     - 4
     - the response of a maintenance operation, eight cycles after its slot (the slot's operation is registered at the edge that ends the slot, edge 0 of the bank access, and the response register of edge 7 is seen the cycle after)
   * - ``mrsp_hit``, ``mrsp_ecc``, ``mrsp_data``, ``mrsp_key``, ``mrsp_hitbit``, ``mrsp_aged``
     - in
     - 4 x (1, 2, 27, 64, 1, 1)
     - the bank's ``rsp_mac_*`` for that response
   * - ``write_retired``
     - in
     - 4
     - each bank's ``rsp_write_retired``, every cycle
   * - ``tq_valid``, ``tq_write``, ``tq_lane``, ``tq_node``, ``tq_wdata``
     - out
     - 1, 1, 3, 8, 64
     - one register-port trie access, held until ``tq_done``
   * - ``tq_done``, ``tq_rdata``
     - in
     - 1, 64
     - the access is done (for a read, with the node)
   * - ``cnt_ecc_corrected``, ``cnt_trie_parity``
     - in
     - 1
     - one-cycle counts from the lookup side

The maintenance side gives at most one bank operation per bank per slot, and
works on one maintenance operation at a time: an insert with its whole move
chain, an age step, a sweep step (four writes, one per bank), a register MAC
read or raw write of one way and index, or a register insert or delete by key.
An insert or delete by key reads the four candidates of the key as a learn
event does, and then writes every copy that it replaces or removes in one
step; an insert of a key that is not held takes the lowest free way or a move
chain, like a learn insert. A chain's first victim is in the way that the
sequencer's two-bit ``rotate`` register gives. The core reset clears it, and
it steps once in each chain, when the chain takes its first victim. Each
victim then goes to its lowest free way, or else to its lowest way that is not
on the chain's own path (Interface, Learning). The register block keeps the
command and its data until the sequencer reports it done, with the outcome of
an insert. An operation's reads issue only after the previous operation's
last write has issued. Writes need a credit of their bank. The lookup side
takes the trie access in the lane's free cycle and raises ``tq_done`` when its
response is back (or at its issue for a write).
