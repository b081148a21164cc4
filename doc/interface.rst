Irenal-FLE interface
====================

This page gives everything that is seen at the ports of ``fle_top`` and
``fle_slice``: the ports, the handshakes, the configuration packets, the
tables as the lookup sees them, and the outcome wherever two requests meet on
one address or resource. The testbench and the reference model are written
from this page and from the specification (``doc/specification.rst``).

Conventions
-----------

All times are in rising edges of the named clock. A transfer on a
valid/ready pair happens at an edge where both are 1. Bit vectors of a lane,
bank or slot are packed with lane, bank or slot 0 in the least significant
position, so lane ``n`` of ``key_flow`` is ``key_flow[320*n +: 320]``.

Top-level ports
---------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 12 58

   * - port
     - dir
     - clock
     - function
   * - ``core_clk``
     - in
     -
     - core clock, 1.35 GHz
   * - ``cfg_clk``
     - in
     -
     - configuration stream clock, 500 MHz, asynchronous to ``core_clk``
   * - ``core_rst_n``
     - in
     - async
     - core reset, active low, at least 16 ``core_clk`` cycles
   * - ``cfg_rst_n``
     - in
     - async
     - configuration reset, active low, at least 8 ``cfg_clk`` cycles
   * - ``key_valid[7:0]``
     - in
     - core
     - lane ``n`` offers a key
   * - ``key_ready[7:0]``
     - out
     - core
     - lane ``n`` accepts a key at the next edge; registered
   * - ``key_flow[2559:0]``
     - in
     - core
     - 320-bit key of lane ``n`` (IPv6 5-tuple and VRF)
   * - ``key_tag[127:0]``
     - in
     - core
     - 16-bit packet tag of lane ``n``, returned with the result
   * - ``res_valid[7:0]``
     - out
     - core
     - lane ``n`` presents a result; registered
   * - ``res_hit[7:0]``
     - out
     - core
     - the key is a stored flow
   * - ``res_flow_id[103:0]``
     - out
     - core
     - 13-bit flow ID of lane ``n``: ``{slice, local index}`` on a hit, 0 on a miss
   * - ``res_tag[127:0]``
     - out
     - core
     - the key's tag
   * - ``cfg_in_tdata[63:0]``
     - in
     - cfg
     - command beat
   * - ``cfg_in_tvalid``, ``cfg_in_tlast``
     - in
     - cfg
     - AXI4-Stream valid and last beat of a packet
   * - ``cfg_in_tready``
     - out
     - cfg
     - the decoder takes a beat at the next edge
   * - ``cfg_out_tdata[63:0]``
     - out
     - cfg
     - response beat
   * - ``cfg_out_tvalid``, ``cfg_out_tlast``
     - out
     - cfg
     - a response beat is offered; ``cfg_out_tlast`` equals ``cfg_out_tvalid``, since every response is one beat
   * - ``cfg_out_tready``
     - in
     - cfg
     - the host takes the beat at the next edge
   * - ``scan_en``
     - in
     -
     - scan shift enable; 0 in functional mode
   * - ``test_mode``
     - in
     -
     - test mode; 0 in functional mode
   * - ``scan_in[35:0]``
     - in
     -
     - scan chain inputs
   * - ``scan_out[35:0]``
     - out
     -
     - scan chain outputs

Lane ``n`` belongs to slice ``n/2``, and it is lane ``n%2`` of that slice.
``res_valid``, ``res_hit``, ``res_flow_id`` and ``res_tag`` of a lane are all
0 in every cycle in which that lane presents no result, so you can compare
them in every cycle.

Scan chains 0 to 31 are the slices' own, eight a slice (chain ``8*s+c`` is
chain ``c`` of slice ``s``). Chains 32 to 34 hold the top's ``core_clk``
registers and chain 35 its ``cfg_clk`` registers. A chain never mixes the two
clocks.

Lookup lanes
------------

A key is accepted at an edge where ``key_valid[n]`` and ``key_ready[n]`` are
both 1. The slice registers its result at the seventh edge after the
accepting edge, the top registers it again at the eighth, and the
record-fetch stage samples it at the ninth, so the latency is 9 cycles, from
idle and under load alike. Results of one lane come out in key
order with ``res_tag`` equal to the key's tag. A lane has no backpressure on
its result side.

``key_ready[n]`` is 0:

* from the sixth ``core_clk`` edge after ``core_rst_n`` falls, through the
  reset and until the slice has cleared its tables after it (259 cycles after
  the slice's own reset ends). Keys accepted before then, and keys in flight
  when the reset reaches the slice, may give no result;
* while the slice runs a CLEAR or BIST command, from the cycle after the
  command reaches the slice until the tables are clear again;
* for exactly one cycle for each table write cycle of the slice (both lanes of
  the slice), three cycles before the SRAM write;
* for exactly one cycle for each table read of the update engine (lane ``2s``
  only, since the read uses the copy of pipeline 0), three cycles before the
  SRAM read.

Both lanes of a slice may carry the same key in one cycle. They use separate
copies of the tables and give the same result.

A lookup sees the tables as they stand at its SRAM read, three edges after
its acceptance. Every write of one insert or delete lies in consecutive SRAM
cycles in which no key is read, so a lookup sees a whole insert or none of it.
The spec's insert timing figure counts to that SRAM read.

Lookup function
---------------

The slice's seeds are five 32-bit values ``seed[h]``. For ``h`` from 0 to 4:

#. ``crc`` is the CRC-32 of the key with polynomial ``POLY[h]``, initial value
   0, no reflection and no final XOR, over key bits 319 down to 0. Per bit
   ``i``: ``fb = crc[31] ^ key[i]``, then ``crc = (crc << 1) ^ (fb ? POLY[h] : 0)``.
#. ``x = crc ^ seed[h]``.
#. Two rounds, each an S-box layer followed by a bit permutation. The S-box
   replaces every nibble ``x[4j+3:4j]`` by ``SBOX[nibble]``. The permutation
   moves bit ``i`` to bit ``(7*i) % 32``.
#. ``hash[h]`` is the result.

.. list-table::
   :header-rows: 1

   * - constant
     - value
   * - ``POLY[0..4]``
     - ``0x04C11DB7``, ``0x1EDC6F41``, ``0x741B8CD7``, ``0x814141AB``, ``0xA833982B``
   * - ``SBOX[0..15]``
     - ``C 5 6 B 9 0 A D 3 E F 8 4 7 1 2`` (hexadecimal)

The bank indices are ``idx[b] = hash[b][12:0]`` for banks 0 to 3 and the
fingerprint is ``fp = hash[4][11:0]``. In bank ``b`` the key's bucket is
``idx[b]``: its counter and its pointer slots lie in word ``idx[b][12:5]`` at
offset ``idx[b][4:0]``.

Counter word (one per 32 buckets, 128 bits): the counter of offset ``k`` is
bits ``[4k+3:4k]``.

Pointer word (one per 32 buckets, 116 of 128 bits used, the rest 0): slot
``j`` (0 to 3) is bits ``[29j+28:29j]``:

.. list-table::
   :header-rows: 1

   * - slot bits
     - field
   * - 28
     - valid
   * - 27:23
     - bucket offset
   * - 22:11
     - fingerprint
   * - 10:0
     - local flow index

A lookup reads ``c[b]``, the counter of its bucket in each bank, and picks
``m``, the bank with the lowest counter, the lower bank on a tie. It hits
when a valid slot of word ``idx[m][12:5]`` of pointer bank ``m`` has offset
``idx[m][4:0]`` and fingerprint ``fp``, and it returns the local flow index of
the lowest such slot. Flow ID is ``{slice[1:0], local index[10:0]}``.

Configuration packets
---------------------

Every packet starts with a header beat:

.. list-table::
   :header-rows: 1

   * - header bits
     - field
   * - 7:0
     - opcode
   * - 9:8
     - slice
   * - 26:16
     - local flow index
   * - 47:32
     - command tag, returned in the response
   * - other
     - ignored

.. list-table::
   :header-rows: 1
   :widths: 10 12 10 68

   * - opcode
     - command
     - beats
     - payload after the header
   * - 0x01
     - INSERT
     - 6
     - key: beat ``i`` (1 to 5) is ``key[64*(i-1) +: 64]``
   * - 0x02
     - DELETE
     - 1
     -
   * - 0x03
     - CLEAR
     - 1
     - clears the slice's tables and locators
   * - 0x04
     - SEED
     - 4
     - beat 1 ``{seed[1], seed[0]}``, beat 2 ``{seed[3], seed[2]}``, beat 3 ``{32'h0, seed[4]}``
   * - 0x05
     - BIST
     - 1
     - march test of the slice's 16 SRAMs and its 2 locators, then CLEAR
   * - 0x06
     - NOP
     - 1
     - nothing; answered in order
   * - 0x07
     - QUERY
     - 1
     - reads the locator entry of the flow index
   * - 0x08
     - PRESET
     - 3
     - writes one counter word: header bits 11:10 give the bank and bits
       23:16 the word address; beat 1 is word bits 63:0, beat 2 bits 127:64

``cfg_in_tlast`` must be 1 on the last beat of a packet and 0 on the others.
A packet whose ``tlast`` comes early ends at that beat, is answered with
MALFORMED and changes nothing. A packet whose ``tlast`` is 0 on its last beat
is answered with MALFORMED, and the beats that follow are dropped up to and
including the next beat with ``tlast``, even where they form a whole packet,
which then gets no response. Header bits that a command does not use are
ignored. A header with an unknown opcode is answered with
BAD_OPCODE and its beats are dropped through ``tlast``.

Every packet gets exactly one response, and responses leave in packet order.
A response is one beat with ``cfg_out_tlast`` set:

.. list-table::
   :header-rows: 1

   * - response bits
     - field
   * - 7:0
     - opcode of the header
   * - 15:8
     - status
   * - 31:16
     - command tag
   * - 39:32
     - INSERT: residents moved
   * - 41:40
     - INSERT: bank that the new flow went to; QUERY: the flow's bank
   * - 42
     - QUERY: the flow index is in use
   * - 63:46
     - BIST: fail bit per SRAM (below); 0 after a pass
   * - other
     - 0

.. list-table::
   :header-rows: 1

   * - status
     - name
     - meaning
   * - 0x00
     - OK
     - done
   * - 0x01
     - COUNTER_FULL
     - INSERT: a counter of the new flow is already 15
   * - 0x02
     - GROUP_FULL
     - INSERT: a target pointer word has no free slot
   * - 0x03
     - DUPLICATE
     - INSERT: a target pointer word already has a valid slot with the same offset and fingerprint
   * - 0x04
     - INDEX_IN_USE
     - INSERT: the flow index is already stored
   * - 0x05
     - NOT_FOUND
     - DELETE: the flow index is not stored
   * - 0x06
     - BIST_FAIL
     - BIST: an SRAM failed; the tables are cleared all the same
   * - 0x07
     - MALFORMED
     - wrong ``tlast``; nothing changed
   * - 0x08
     - BAD_OPCODE
     - unknown opcode; nothing changed

BIST fail bits, from bit 46 up: bit ``46 + 8*copy + 4*kind + bank`` for the
slice's SRAMs (``kind`` 0 is the counter bank, 1 the pointer bank), then bit 62
for locator 0 and bit 63 for locator 1 of the slice.

Command semantics
-----------------

INSERT of flow index ``f`` with key ``K`` in slice ``s``:

#. If the locator of ``f`` is valid, refuse with INDEX_IN_USE.
#. Hash ``K`` with the slice's seeds. Read the four counters ``c[b]`` and the
   four pointer words ``P[b]`` at ``idx[b][12:5]``. If any ``c[b]`` is 15,
   refuse with COUNTER_FULL.
#. Raise the four counters by 1. The target bank ``t`` is the one with the
   lowest raised counter, the lower bank on a tie.
#. The residents are the valid slots of the four words ``P[b]`` whose offset is
   ``idx[b][4:0]``, taken in order of bank and then slot. For each, the
   locator gives its indices, and its new bank is the one with its lowest
   counter under the raised counters (lower bank on a tie). A resident whose
   new bank differs from its current one is a mover.
#. Working copies of the pointer words are updated in this order: every
   mover's old slot is cleared; the new flow is placed; every mover is placed
   in its new bucket. A placement fails with DUPLICATE if the working word
   already has a valid slot with the same offset and fingerprint, else with
   GROUP_FULL if it has no invalid slot; otherwise it takes the lowest invalid
   slot. The first failure refuses the insert.
#. A refused insert changes no table and no locator.
#. A successful insert commits: first the four raised counter words (one
   table write cycle), then the changed pointer words, one word per bank per
   cycle, so the pointer part takes as many table write cycles as the bank
   with the most changed words. The locators of ``f`` and of every mover are
   written too (locator writes cost no lookup). The response carries the
   number of movers and ``t``.

DELETE of ``f``: if the locator of ``f`` is not valid, NOT_FOUND. Otherwise the
valid slot holding ``f`` in the pointer word of its bank and bucket is cleared
to all zeros (one table write cycle) and the locator is cleared. Counters are
left as they are.

A refused INSERT answers with bits 41:32 of the response at 0. QUERY of an
unused flow index answers OK with bit 42 at 0 and bank 0.

The locator entry of a flow is 78 bits, kept in the slice's two 2048x39
locator SRAMs at the flow index (bits 38:0 in locator 0, bits 77:39 in
locator 1):

.. list-table::
   :header-rows: 1

   * - entry bits
     - field
   * - 0
     - valid
   * - 2:1
     - current bank
   * - 15:3, 28:16, 41:29, 54:42
     - ``idx[0]`` to ``idx[3]``
   * - 66:55
     - fingerprint
   * - 77:67
     - 0

PRESET writes one counter word in both copies (one table write cycle) and
changes nothing else. It lets the control plane rebuild a cleared slice with
chosen starting counters, so that each flow lands in a bucket of its own
choosing (see the specification, Capacity). The placement rule, the tie order
and the slot count are unchanged by it.

CLEAR empties the slice's tables and its locators. SEED sets the slice's
seeds and leaves its tables alone, so you clear the slice after a SEED before
you insert again. BIST tests all of the slice's SRAMs and then clears them as
CLEAR does, so it erases every flow of the slice.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - lookup in the cycles of a commit
     - the lane is not ready in those cycles; a lookup read before the commit
       sees none of it, one read after sees all of it
   * - INSERT then DELETE of one flow index, back to back
     - executed in order: the DELETE finds the flow and removes it
   * - DELETE then INSERT of one flow index
     - executed in order: the INSERT finds the index free
   * - command during initialization after a core reset
     - held in the command FIFO and executed once the locators are clear
   * - command during BIST or CLEAR of any slice
     - held; the engine runs one command at a time
   * - lookup on a slice during its CLEAR or BIST
     - not accepted: ``key_ready`` of both lanes is 0
   * - both lanes of a slice on one key
     - both hit or both miss, with the same flow ID
   * - lookup within four cycles of a SEED
     - the order is free: it may use the old or the new seeds
   * - response FIFO full
     - the engine starts no command; once the command FIFO is full,
       ``cfg_in_tready`` is 0
   * - core reset alone
     - lanes not ready; every slice's seeds return to 0 and its tables and
       locators are cleared; commands in the FIFOs and their responses are
       lost; a response beat already on ``cfg_out`` stays there until taken
   * - configuration reset, ``cfg_in_tready`` and ``cfg_out_tvalid``
     - ``cfg_in_tready`` is 0 from the fourth ``cfg_clk`` edge after
       ``cfg_rst_n`` falls until both FIFO halves have left reset
   * - core reset while a packet's beats arrive
     - the packet is dropped through its ``tlast`` and gets no response
   * - configuration reset alone
     - both FIFOs are emptied; a command that the engine had already taken
       runs to its end, and its response is dropped

Fill limit
----------

The placement rule puts most new flows in bank 0, so a slice refuses its
first insert well before 2,048 flows. The specification gives the figure
measured by the reference model.

Slice ports
-----------

.. list-table::
   :header-rows: 1
   :widths: 26 6 68

   * - port
     - dir
     - function
   * - ``core_clk``
     - in
     - core clock
   * - ``core_srst_n``
     - in
     - synchronous reset, active low, from the top's reset pipeline
   * - ``key_valid[1:0]``, ``key_ready[1:0]``, ``key_flow[639:0]``, ``key_tag[31:0]``
     - 
     - the slice's two lanes, as at the top
   * - ``res_valid[1:0]``, ``res_hit[1:0]``, ``res_tag[31:0]``
     - out
     - as at the top
   * - ``res_flow_id[21:0]``
     - out
     - local flow index of lane ``n`` at ``[11n+10:11n]``; the top adds the slice number
   * - ``seed_value[159:0]``
     - in
     - the slice's seeds, ``seed[h]`` at ``[32h+31:32h]``
   * - ``upd_valid``
     - in
     - table agent request
   * - ``upd_op[2:0]``
     - in
     - operation (below)
   * - ``upd_addr[31:0]``
     - in
     - word address of bank ``b`` at ``[8b+7:8b]``
   * - ``upd_offset[19:0]``
     - in
     - bucket offset of bank ``b`` at ``[5b+4:5b]``
   * - ``upd_mask[3:0]``
     - in
     - WRITE_PTR, WRITE_CTR: banks to write
   * - ``upd_wdata[511:0]``
     - in
     - WRITE_PTR, WRITE_CTR: word of bank ``b`` at ``[128b+127:128b]``
   * - ``upd_ready``
     - out
     - the agent takes a request; 0 during reset, initialization, CLEAR and BIST
   * - ``upd_rsp_valid``
     - out
     - response
   * - ``upd_rsp_counter[15:0]``
     - out
     - READ: counter of bank ``b`` at offset ``upd_offset[b]``, at ``[4b+3:4b]``
   * - ``upd_rsp_ptr[463:0]``
     - out
     - READ: pointer word of bank ``b`` at ``[116b+115:116b]``
   * - ``upd_rsp_fail[15:0]``
     - out
     - BIST: fail bit per SRAM, ``8*copy + 4*kind + bank``
   * - ``scan_en``, ``test_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - 
     - test ports

.. list-table:: Table agent operations
   :header-rows: 1
   :widths: 8 14 78

   * - code
     - name
     - effect
   * - 1
     - READ
     - reads the counter and pointer word of every bank at ``upd_addr[b]`` from
       the copy of pipeline 0; response 8 cycles later
   * - 2
     - READ_STAGE
     - as READ, and the agent keeps the four counter words
   * - 3
     - RAISE
     - writes the kept counter words, each with its counter at ``upd_offset[b]``
       raised by 1, to ``upd_addr[b]`` of both copies (one table write cycle)
   * - 4
     - WRITE_PTR
     - writes ``upd_wdata[b]`` to pointer bank ``b`` at ``upd_addr[b]`` for every
       bank in ``upd_mask``, in both copies (one table write cycle)
   * - 5
     - CLEAR
     - zeroes all 16 SRAMs (256 cycles, both copies at once); response at the end
   * - 6
     - BIST
     - march test of all 16 SRAMs, then CLEAR; response with ``upd_rsp_fail``
   * - 7
     - WRITE_CTR
     - writes ``upd_wdata[b]`` to counter bank ``b`` at ``upd_addr[b]`` for every
       bank in ``upd_mask``, in both copies (one table write cycle)

A request is taken at an edge where ``upd_valid`` and ``upd_ready`` are 1.
Requests are executed in order, one a cycle, each in the SRAM cycle five edges
after it is taken, so a READ after a write of the same word returns the new
word. The response of a READ taken at edge ``r`` is on ``upd_rsp_`` after edge
``r+7`` and is sampled at edge ``r+8``; ``upd_rsp_valid`` is a one-cycle
pulse. After CLEAR or BIST the engine sends nothing until the response.
``upd_rsp_counter``, ``upd_rsp_ptr`` and ``upd_rsp_fail`` are 0 whenever
``upd_rsp_valid`` is 0.
