Irenal-FLE interface
====================

``fle_top`` looks up a 320-bit flow key on each of eight key lanes and
answers every key with a hit bit and a 13-bit flow ID. It is configured over
a pair of 64-bit AXI4-Stream interfaces in its own clock domain. Four
hardened slices (``fle_slice``) hold the lookup tables, and an update engine
at the top writes them through each slice's table agent.

The behaviour given here is that of the RTL in ``rtl/``, seen at the ports of
``fle_top`` and of the hardened ``fle_slice``. You can write a checker from
it, and the testbench and the reference model are written from it. The engine
of this release runs one command at a time. The pipelined engine planned in
Irenal-FLE specification, Update engine, has no RTL yet.

Conventions
-----------

Times are counted in rising edges of the named clock. A transfer on a
valid/ready pair happens at an edge where both are 1, and edge ``T`` is the
edge that takes it. For a reset, edge 1 is the first edge of its clock at
which the reset port is seen at its new level. A change that arrives close
to an edge may be seen one edge later, as with any synchronizer.

Bit vectors of a lane, bank or slot are packed with lane, bank or slot 0 in
the least significant position, so lane ``n`` of ``key_flow`` is
``key_flow[320*n +: 320]``. Lane ``n`` belongs to slice ``s = n/2`` and is
lane ``n%2`` of that slice.

Top-level ports
---------------

.. list-table::
   :header-rows: 1
   :widths: 18 5 6 7 16 48

   * - port
     - dir
     - bits
     - clock
     - in reset
     - function
   * - ``core_clk``
     - in
     - 1
     -
     -
     - core clock, 1.35 GHz (100 MHz in scan shift). The block is
       specified at these rates only
   * - ``cfg_clk``
     - in
     - 1
     -
     -
     - configuration clock, 500 MHz, asynchronous to ``core_clk`` (100 MHz
       in scan shift). The block is specified at these rates only
   * - ``core_rst_n``
     - in
     - 1
     - async
     -
     - core reset, active low, at least 16 ``core_clk`` cycles, with both
       clocks running
   * - ``cfg_rst_n``
     - in
     - 1
     - async
     -
     - configuration reset, active low, at least 8 ``cfg_clk`` cycles, with
       both clocks running
   * - ``key_valid``
     - in
     - 8
     - core
     -
     - lane ``n`` offers a key
   * - ``key_ready``
     - out
     - 8
     - core
     - 0
     - lane ``n`` takes the key at this edge. It is driven by a register in
       the slice and depends on no input of the same cycle
   * - ``key_flow``
     - in
     - 2560
     - core
     -
     - 320-bit key of lane ``n`` (IPv6 5-tuple and VRF)
   * - ``key_tag``
     - in
     - 128
     - core
     -
     - 16-bit packet tag of lane ``n``, returned with its result
   * - ``res_valid``
     - out
     - 8
     - core
     - 0
     - lane ``n`` presents a result in this cycle
   * - ``res_hit``
     - out
     - 8
     - core
     - 0
     - the key is a stored flow
   * - ``res_flow_id``
     - out
     - 104
     - core
     - 0
     - 13-bit flow ID of lane ``n`` at ``[13n+12:13n]``, ``{slice, local
       index}`` on a hit and 0 on a miss
   * - ``res_tag``
     - out
     - 128
     - core
     - 0
     - the tag of the key
   * - ``cfg_in_tdata``
     - in
     - 64
     - cfg
     -
     - command beat
   * - ``cfg_in_tvalid``
     - in
     - 1
     - cfg
     -
     - a command beat is offered
   * - ``cfg_in_tlast``
     - in
     - 1
     - cfg
     -
     - last beat of a packet
   * - ``cfg_in_tready``
     - out
     - 1
     - cfg
     - 0
     - the decoder takes the beat at this edge. It comes from registers
       only and does not depend on ``cfg_in_tvalid``
   * - ``cfg_out_tdata``
     - out
     - 64
     - cfg
     - kept
     - response beat. It has no reset and keeps the last beat after that
       beat is taken. It is unknown until the first response
   * - ``cfg_out_tvalid``
     - out
     - 1
     - cfg
     - 0
     - a response beat is offered
   * - ``cfg_out_tlast``
     - out
     - 1
     - cfg
     - 0
     - equal to ``cfg_out_tvalid``, since every response is one beat
   * - ``cfg_out_tready``
     - in
     - 1
     - cfg
     -
     - the host takes the response beat at this edge
   * - ``scan_en``
     - in
     - 1
     -
     -
     - scan shift enable. It opens every clock gate and holds every SRAM's
       chip enable low, so it must be 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     -
     -
     - holds each slice's root clock gate open. It must be 0 in functional
       mode
   * - ``scan_in``
     - in
     - 36
     -
     -
     - scan chain inputs
   * - ``scan_out``
     - out
     - 36
     -
     - 0
     - scan chain outputs, tied to 0 in the RTL. The chains are stitched in
       the layout, so only the netlists shift

The "in reset" column gives the value that an output takes during a reset of
its own domain, and Resets gives the edge at which it gets there.
``res_valid``, ``res_hit``, ``res_flow_id`` and ``res_tag`` of a lane are 0
in every cycle in which that lane presents no result, so you can compare
them in every cycle.

Scan chains 0 to 31 belong to the slices, eight to each, and chain ``8*s+c``
is chain ``c`` of slice ``s``. Chains 32 to 34 hold the top's ``core_clk``
registers and chain 35 its ``cfg_clk`` registers. No chain mixes the two
clocks.

Lookup lanes
------------

Take ``A`` as the edge at which lane ``n`` accepts a key. The lane reads the
tables at ``A+3``, the slice registers the result at ``A+7`` and the top
registers it again at ``A+8``. ``res_*`` of the lane then show it from edge
``A+8`` to edge ``A+9``, at which the record-fetch stage samples it, so the
latency is 9 cycles from idle and under load alike. Results of one lane come
out in key order, one for each accepted key, with ``res_tag`` equal to the
key's tag. A result lane has no backpressure.

A lane may withdraw or change a key that has not been taken. Only the key
and tag at the accepting edge count.

``key_ready[n]`` is 1 except in the cycles of the table below. The slice
takes table write cycles and engine reads at an edge ``T`` and uses the SRAMs
for them at ``T+5``. The lane is not ready in the cycle after edge ``T+1``,
so no key is accepted at ``T+2``, which is the one acceptance whose read
would fall on ``T+5``.

.. list-table::
   :header-rows: 1
   :widths: 30 16 54

   * - cause
     - lanes of slice ``s``
     - ``key_ready`` is 0
   * - core reset
     - both
     - from the assertion until the table clear after the release is done,
       at the edges given in Resets
   * - CLEAR of the slice
     - both
     - 260 consecutive cycles, from ``T+1`` to ``T+261``
   * - BIST of the slice
     - both
     - 2,820 consecutive cycles, from ``T+1`` to ``T+2821``
   * - table write cycle
     - both
     - one cycle, after ``T+1``
   * - table read of the update engine
     - ``2s`` only
     - one cycle, after ``T+1``. The read uses the table copy of lane ``2s``

Each command costs the lanes of its slice the cycles below, and it costs the
other slices nothing.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - command
     - cycles with ``key_ready`` at 0
   * - INSERT, stored
     - one on lane ``2s`` for the read of the new flow's words, one on lane
       ``2s`` for each resident, then ``1 + P`` consecutive cycles on both
       lanes, where ``P`` is the largest number of changed pointer words in
       one bank
   * - INSERT, COUNTER_FULL
     - one on lane ``2s``
   * - INSERT, DUPLICATE or GROUP_FULL
     - one on lane ``2s``, and one on lane ``2s`` for each resident
   * - INSERT, INDEX_IN_USE
     - none
   * - DELETE, found
     - one on lane ``2s`` for the read, then one on both lanes
   * - DELETE, NOT_FOUND
     - none
   * - PRESET
     - one on both lanes
   * - CLEAR, BIST
     - the long stretch of the table above, on both lanes
   * - SEED, NOP, QUERY, MALFORMED, BAD_OPCODE
     - none

Outside reset, CLEAR and BIST, lane ``2s+1`` therefore loses one acceptance
for each table write cycle of its slice, and lane ``2s`` loses one more for
each engine read.

Both lanes of a slice may carry the same key in one cycle. They read
separate copies of the tables, which every write changes together, so they
give the same result.

What a lookup sees
~~~~~~~~~~~~~~~~~~

A lookup sees the tables as they stand at its read, three edges after its
acceptance. The cycle of a table write is not visible at the ports, so your
checker must place each command between two port events:

* A key accepted before the command's last beat is taken on ``cfg_in`` sees
  the tables without the command.
* A key accepted at a ``core_clk`` edge after the ``cfg_clk`` edge at which
  the command's response appears on ``cfg_out`` sees them with the command
  and every earlier one done, while ``core_clk`` is at least as fast as
  ``cfg_clk``.
* A key accepted in between sees one or the other. The write cycles of one
  command lie in consecutive SRAM cycles in which no key is read, so a
  lookup sees a whole insert or none of it.

For CLEAR and BIST you can place the change more closely. A key accepted
before ``key_ready`` of the slice falls sees the old tables and gets its
result as usual, and a key accepted after it rises again sees empty tables.
The command's response comes much later, once the locators are done.

Lookup function
---------------

The slice's seeds are five 32-bit values ``seed[h]``. For ``h`` from 0 to 4:

#. ``crc`` is the CRC-32 of the key with polynomial ``POLY[h]``, initial value
   0, no reflection and no final XOR, over key bits 319 down to 0. For each
   bit ``i``, ``fb = crc[31] ^ key[i]`` and then
   ``crc = (crc << 1) ^ (fb ? POLY[h] : 0)``.
#. ``x = crc ^ seed[h]``.
#. ``x`` passes through two rounds, each an S-box layer followed by a bit
   permutation. The S-box replaces every nibble ``x[4j+3:4j]`` by
   ``SBOX[nibble]``, and the permutation moves bit ``i`` to bit
   ``(7*i) % 32``.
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
``idx[b]``, whose counter and pointer slots lie in word ``idx[b][12:5]`` at
offset ``idx[b][4:0]``.

A counter word holds the 4-bit counters of 32 buckets, offset ``k`` in bits
``[4k+3:4k]``.

A pointer word holds four slots shared by its 32 buckets, with slot ``j``
(0 to 3) in bits ``[29j+28:29j]``. Its bits 127:116 are written as 0 and
lookups ignore them.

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
the bank ``m`` with the lowest counter, or the lower bank on a tie. It hits
when a valid slot of word ``idx[m][12:5]`` of pointer bank ``m`` has offset
``idx[m][4:0]`` and fingerprint ``fp``, and it returns the local flow index of
the lowest such slot. The other three banks are not searched. The flow ID is
``{slice[1:0], local index[10:0]}``.

Configuration packets
---------------------

Commands arrive on ``cfg_in`` as packets of 64-bit beats. Every packet starts
with a header beat:

.. list-table::
   :header-rows: 1

   * - header bits
     - field
   * - 7:0
     - opcode
   * - 9:8
     - slice
   * - 11:10
     - PRESET: bank
   * - 26:16
     - local flow index (INSERT, DELETE, QUERY). PRESET takes bits 23:16 as
       the word address
   * - 47:32
     - command tag, returned in the response
   * - 15:12, 31:27, 63:48
     - ignored

A command ignores the header fields that it does not use.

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
     - the key, with beat ``i`` (1 to 5) holding ``key[64*(i-1) +: 64]``
   * - 0x02
     - DELETE
     - 1
     -
   * - 0x03
     - CLEAR
     - 1
     -
   * - 0x04
     - SEED
     - 4
     - beat 1 holds ``{seed[1], seed[0]}`` and beat 2 ``{seed[3], seed[2]}``.
       Beat 3 holds ``seed[4]`` in bits 31:0, and its bits 63:32 are ignored
   * - 0x05
     - BIST
     - 1
     -
   * - 0x06
     - NOP
     - 1
     -
   * - 0x07
     - QUERY
     - 1
     -
   * - 0x08
     - PRESET
     - 3
     - one counter word for the header's bank and word address, with word
       bits 63:0 in beat 1 and bits 127:64 in beat 2

Every other opcode, 0x00 included, is unknown.

Framing
~~~~~~~

``cfg_in_tlast`` must be 1 on the last beat of a packet and 0 on the others.
The decoder checks every beat against the length that the header's opcode
gives:

* A header with an unknown opcode is answered with BAD_OPCODE, whatever its
  ``tlast``. If its ``tlast`` is 0, the beats that follow are dropped up to
  and including the next beat with ``tlast`` at 1.
* A beat with ``tlast`` at 1 before the packet's last beat ends the packet
  there and is answered with MALFORMED.
* A last beat with ``tlast`` at 0 is answered with MALFORMED, and the beats
  that follow are dropped up to and including the next beat with ``tlast``
  at 1. This holds even where they form a whole packet, which then gets no
  response.

A MALFORMED or BAD_OPCODE packet changes nothing. Its response carries the
opcode byte and the tag of its header. Dropped beats get no response.

The decoder writes each packet straight into a slot of the four-entry
command FIFO and publishes it at its last beat or its first error. As a
result:

* A header waits (``cfg_in_tready`` at 0) while the command FIFO is full.
* Every beat after a taken header, and every dropped beat, is taken at once.
* ``cfg_in_tready`` is also 0 while the configuration side holds for a reset
  of either domain (see Resets).

Responses
---------

Outside a reset, every packet that the decoder does not drop gets exactly
one response, and responses leave in packet order. Once offered, a response
beat stays on ``cfg_out`` with its data unchanged until the host takes it.
Only a configuration reset withdraws it (see Resets).

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - response bits
     - field
   * - 7:0
     - opcode byte of the header
   * - 15:8
     - status
   * - 31:16
     - command tag
   * - 39:32
     - INSERT answered OK: number of movers (0 to 16)
   * - 41:40
     - INSERT answered OK: bank of the new flow; QUERY: the flow's bank
   * - 42
     - QUERY: the flow index is in use
   * - 45:43
     - 0
   * - 63:46
     - BIST: fail bit per SRAM (below)

Every field that the table gives for another command is 0, and so are bits
63:32 of a refused INSERT, of a CLEAR and of a BIST that passes.

.. list-table::
   :header-rows: 1
   :widths: 10 18 72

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
     - INSERT: a placement finds no free slot in its pointer word
   * - 0x03
     - DUPLICATE
     - INSERT: a placement finds a valid slot with the same offset and
       fingerprint in its pointer word
   * - 0x04
     - INDEX_IN_USE
     - INSERT: the flow index is already stored
   * - 0x05
     - NOT_FOUND
     - DELETE: the flow index is not stored
   * - 0x06
     - BIST_FAIL
     - BIST: at least one fail bit is set
   * - 0x07
     - MALFORMED
     - wrong ``tlast``, nothing changed
   * - 0x08
     - BAD_OPCODE
     - unknown opcode, nothing changed

Every other command is answered OK. The BIST fail bits are bit
``46 + 8*copy + 4*kind + bank`` for the slice's table SRAMs (``copy`` is the
lane of the table copy, ``kind`` 0 the counter bank and 1 the pointer bank),
bit 62 for locator 0 and bit 63 for locator 1 of the slice.

Command semantics
-----------------

The update engine takes commands from the command FIFO in order and runs one
at a time. It takes the next command only after the last one has ended with
its response, and only while the response FIFO has room, so every command
sees all the effects of the commands before it.

INSERT of flow index ``f`` with key ``K`` in slice ``s``:

#. If the locator entry of ``f`` is valid, refuse with INDEX_IN_USE.
#. Hash ``K`` with the slice's seeds. Read the four counters ``c[b]`` and the
   four pointer words ``P[b]`` at ``idx[b][12:5]``. If any ``c[b]`` is 15,
   refuse with COUNTER_FULL.
#. Raise the four counters by 1. The target bank ``t`` is the one with the
   lowest raised counter, the lower bank on a tie.
#. The residents are the valid slots of the four words ``P[b]`` whose offset is
   ``idx[b][4:0]``, taken in order of bank and then slot. For each, the
   locator gives its indices, and its new bank is the one with its lowest
   counter under the raised counters (lower bank on a tie). A resident whose
   new bank differs from the bank it sits in is a mover.
#. Working copies of the pointer words are updated in this order: every
   mover's old slot is cleared, the new flow is placed, and every mover is
   placed in its new bucket. A placement fails with DUPLICATE if the working
   word already has a valid slot with the same offset and fingerprint, else
   with GROUP_FULL if it has no invalid slot. Otherwise it takes the lowest
   invalid slot. The first failure refuses the insert.
#. A refused insert changes no table and no locator.
#. A stored insert commits. It writes the four raised counter words in one
   table write cycle, then the changed pointer words, one word per bank per
   cycle, so the pointer part takes as many table write cycles as the bank
   with the most changed words. All of these cycles are consecutive. The
   locator entries of ``f`` and of every mover are written after them.
   Locator writes cost no lookup. The response carries the number of movers
   and ``t``.

A DELETE of ``f`` answers NOT_FOUND if the locator entry of ``f`` is not
valid. Otherwise the engine reads the pointer word of the flow's bank and
bucket and clears to all zeros every valid slot in it whose flow index is
``f``, of which there is one. It writes the word back in one table write cycle
and clears the locator entry. Counters are left as they are, so a delete does
not undo the raise of its insert.

QUERY of ``f`` answers with the valid bit and the bank of its locator entry.
An unused flow index answers OK with bit 42 at 0 and bank 0.

SEED sets the slice's five seeds and leaves its tables alone. The flows
already stored were placed under the old seeds and will mostly miss, so clear
the slice after a SEED before you insert again.

PRESET writes one counter word in both copies (one table write cycle) and
changes nothing else. It lets the control plane rebuild a cleared slice with
chosen starting counters, so that every flow lands in a bucket chosen for it
(Irenal-FLE specification, Capacity). The placement rule, the tie order and
the slot count are unchanged by it. Note that the lookup picks its bank by
the counters, so a PRESET that changes which bank of a stored flow has the
lowest counter makes that flow miss. Nothing checks this.

CLEAR empties the slice's tables and its two locators. BIST runs a March C-
test over the slice's sixteen table SRAMs and its two locators, clears the
tables as CLEAR does, and its last march elements leave the locators at zero,
so it erases every flow of the slice whether it passes or fails.

NOP changes nothing and is answered in order.

The locator entry of a flow is 78 bits wide. It is kept at the flow index in
the slice's two 2048x39 locator SRAMs, with bits 38:0 in locator 0 and bits
77:39 in locator 1.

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

An unused entry is all zeros.

Engine time
~~~~~~~~~~~

The engine holds each command for the ``core_clk`` cycles below, from the
edge that takes it from the command FIFO to the edge that writes its
response, and the commands behind it wait that long. The figures follow
from the RTL. ``R`` is the number of residents of the new flow's four
buckets, ``M`` the number of them that move and ``P`` the largest number of
changed pointer words in one bank, as in Lookup lanes. ``K`` counts the
placements that a refused insert makes, the refused one included, with the
new flow placed first and then each mover.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - command
     - cycles in the engine
   * - NOP, SEED, MALFORMED, BAD_OPCODE
     - 2
   * - PRESET
     - 3
   * - QUERY, DELETE not found, INSERT refused with INDEX_IN_USE
     - 7
   * - INSERT refused with COUNTER_FULL
     - 21
   * - INSERT refused with DUPLICATE or GROUP_FULL
     - ``22 + 3K`` without residents, ``R + 42 + 3K`` with them
   * - DELETE found
     - 22
   * - INSERT without residents
     - 29
   * - INSERT with residents
     - ``R + 48 + 4M + P``, for example 141 for the worst insert of
       ``+test=worst_insert`` (``R = M = 16``, ``P = 13``)
   * - CLEAR
     - 2,059, nearly all of it the clear of the slice's locators (2,048
       writes)
   * - BIST
     - 20,491, nearly all of it the March C- test of the locators
       (10 x 2,048 accesses)

The engine can take a command at the third ``core_clk`` edge after its last
beat is taken on ``cfg_in``, or the fourth, and its response appears on
``cfg_out`` at the third or fourth ``cfg_clk`` edge after the engine writes
it, if no earlier response waits in the response FIFO or on ``cfg_out``.
Which of the two edges it is depends on the phase of the two clocks. The engine takes the
next waiting command at the edge after the one that writes a response, if
the response FIFO has room.

A lookup sees an INSERT that meets an idle engine the following number of
cycles after the INSERT's last beat:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - insert
     - cycles
     - run
   * - without residents
     - 37
     - ``+test=smoke``
   * - worst of the testbench, 16 movers
     - 133
     - ``+test=worst_insert``

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - case
     - outcome
   * - lookup and a table write to the same bucket or flow (INSERT, DELETE,
       PRESET)
     - the lanes of the slice are not ready for the keys whose reads would
       fall in the write cycles. A key read before them sees none of the
       command, one read after sees all of it (What a lookup sees)
   * - lookup and an engine table read
     - lane ``2s`` loses one acceptance. The read changes nothing
   * - both lanes of a slice on one key
     - both hit or both miss, with the same flow ID
   * - two commands in flight
     - cannot occur, because the engine finishes a command, response
       included, before it takes the next (Command semantics). Later
       commands wait in the command FIFO
   * - commands on one flow index back to back (INSERT then DELETE, DELETE
       then INSERT, INSERT then QUERY)
     - run in order, each seeing the one before. The DELETE finds the new
       flow, the INSERT finds the index free and the QUERY shows the new bank
   * - command to one slice during a CLEAR or BIST of another
     - waits in the command FIFO until the CLEAR or BIST is answered. The
       engine sends no request to any slice meanwhile
   * - lookup on a slice during its CLEAR or BIST
     - not accepted, since ``key_ready`` of both lanes is 0 for the stretch
       of Lookup lanes. Keys accepted before it finish with the old tables.
       Lanes of the other slices keep running
   * - lookup while a SEED is in progress
     - a key accepted before the SEED's last beat uses the old seeds, a key
       accepted after the response appears on ``cfg_out`` (as in What a
       lookup sees) uses the new ones, and a key in between either. The seeds change at one edge for all lanes of the
       slice
   * - PRESET during traffic
     - one table write cycle on both lanes of the slice, seen like any
       write. A changed counter can make stored flows miss (Command
       semantics)
   * - command during the initialization after a core reset
     - waits in the command FIFO until the locator clear is done (see
       Resets)
   * - lookup during the initialization after a core reset
     - the lanes are ready again once the table clear is done (see Resets),
       well before the engine. Every key misses until the first INSERT
   * - back-pressure on ``cfg_out`` (``cfg_out_tready`` at 0)
     - the beat on ``cfg_out`` stays. Four more responses wait in the
       response FIFO, then the engine takes no command, the command FIFO
       fills with four more, and the header of the tenth packet waits. Beats
       inside a packet are still taken. Lookups are not affected
   * - back-pressure on ``cfg_in`` (``cfg_in_tvalid`` at 0 within a packet)
     - allowed between any two beats. The decoder waits, and the engine
       sees the packet only after its last beat
   * - core reset, alone or with the configuration reset
     - see Resets
   * - configuration reset alone
     - see Resets. The lanes, the tables, the locators and the seeds are not
       touched

Resets
------

Both reset ports are asynchronous at the pins and synchronous inside. Every
register takes its reset on a clock edge, so both clocks must run during
either reset. A reset of one domain also empties both clock-crossing FIFOs
through a handshake with the other domain, which holds its side of the FIFOs
(no beat taken, no response sent, no command started) while the handshake
runs.

Core reset
~~~~~~~~~~

Edges are ``core_clk`` edges counted from the assertion or the release of
``core_rst_n``.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - edge
     - at the ports and inside
   * - 4
     - the engine starts no new command
   * - 5
     - ``res_*`` of every lane at 0. The engine abandons its command, and
       the FIFO reset request is raised
   * - 6
     - ``key_ready`` of every lane at 0, and ``seed_value`` of every slice
       at 0
   * - 5, then two ``cfg_clk`` edges
     - ``cfg_in_tready`` at 0, the command and response FIFOs emptied, the
       decoder drops the packet whose beats are arriving through its
       ``tlast``
   * - release edge 5, then two ``cfg_clk`` edges
     - ``cfg_in_tready`` back to 1
   * - release edge 263
     - ``key_ready`` of every lane back to 1, each slice's tables cleared
   * - release edge 2,061
     - the locators cleared, the engine idle. It starts the first waiting
       command at the next edge

A key gets its result only if it was accepted at edge -4 or earlier, edge 0
being the edge before edge 1. Every later key, up to the fall of
``key_ready``, gets none. A response that the engine writes up to edge 4
still goes out if it reaches ``cfg_out`` before the configuration side holds
(edge 5, then two ``cfg_clk`` edges). Every other command and response is
lost without a response, and so is a packet that completes before the
decoder holds. A response beat already on ``cfg_out`` stays there until the
host takes it, because the core reset does not reset the output register.

Configuration reset
~~~~~~~~~~~~~~~~~~~

Edges are ``cfg_clk`` edges counted from the assertion or the release of
``cfg_rst_n``.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - edge
     - at the ports and inside
   * - 4
     - ``cfg_in_tready`` at 0. A partly received packet is discarded
   * - 5
     - ``cfg_out_tvalid`` and ``cfg_out_tlast`` at 0, which withdraws a
       beat that the host has not taken. The FIFO reset request is raised
   * - 5, then two ``core_clk`` edges
     - the engine starts no command, and both FIFOs are emptied
   * - release edge 7
     - ``cfg_in_tready`` back to 1, the handshake done. The next beat taken
       is a header

A command that the engine has taken before it holds runs to its end and
changes the tables and locators as usual, but its response is dropped.
Every other response that the host has not taken before edge 5 is lost, and
so is every command still in the command FIFO. Lookups, tables, locators and
seeds are not touched. The engine takes new commands once the handshake is
done and its running command is finished.

In AXI4-Stream terms the stream's reset is the block's synchronized
configuration reset, which reaches the ports at the edges of this table, not
the ``cfg_rst_n`` pin. A beat taken before those edges is a transfer as
usual.

Both resets
~~~~~~~~~~~

Both resets together, or overlapping, act as a core reset with the
``cfg_out`` beat withdrawn as well. ``cfg_in_tready`` returns once the
handshakes of both resets are done.

Slice ports
-----------

The slice is the hardened block, placed four times. Every port is in
``core_clk``. ``core_srst_n`` is the synchronous reset that the top
synchronizes, and the slice registers it once on its free-running clock and
once on its gated clock. The "in reset" column gives the output values while
``core_srst_n`` is 0.

.. list-table::
   :header-rows: 1
   :widths: 20 5 6 10 59

   * - port
     - dir
     - bits
     - in reset
     - function
   * - ``core_clk``
     - in
     - 1
     -
     - core clock
   * - ``core_srst_n``
     - in
     - 1
     -
     - synchronous reset, active low, from the top's reset pipeline
   * - ``key_valid``
     - in
     - 2
     -
     - lane ``l`` offers a key
   * - ``key_ready``
     - out
     - 2
     - 0
     - lane ``l`` takes the key at this edge. It is a register on the
       free-running clock
   * - ``key_flow``
     - in
     - 640
     -
     - key of lane ``l`` at ``[320l+319:320l]``
   * - ``key_tag``
     - in
     - 32
     -
     - tag of lane ``l`` at ``[16l+15:16l]``
   * - ``res_valid``, ``res_hit``
     - out
     - 2 each
     - 0
     - as at the top, registered at ``A+7``
   * - ``res_flow_id``
     - out
     - 22
     - 0
     - local flow index of lane ``l`` at ``[11l+10:11l]``, 0 on a miss. The
       top adds the slice number
   * - ``res_tag``
     - out
     - 32
     - 0
     - tag of lane ``l``
   * - ``seed_value``
     - in
     - 160
     -
     - the slice's seeds, ``seed[h]`` at ``[32h+31:32h]``
   * - ``upd_valid``
     - in
     - 1
     -
     - a table agent request is offered
   * - ``upd_ready``
     - out
     - 1
     - 0
     - the agent takes the request at this edge
   * - ``upd_op``
     - in
     - 3
     -
     - operation (below)
   * - ``upd_addr``
     - in
     - 32
     -
     - word address of bank ``b`` at ``[8b+7:8b]``
   * - ``upd_offset``
     - in
     - 20
     -
     - bucket offset of bank ``b`` at ``[5b+4:5b]``
   * - ``upd_mask``
     - in
     - 4
     -
     - WRITE_PTR, WRITE_CTR: banks to write
   * - ``upd_wdata``
     - in
     - 512
     -
     - WRITE_PTR, WRITE_CTR: word of bank ``b`` at ``[128b+127:128b]``
   * - ``upd_rsp_valid``
     - out
     - 1
     - 0
     - one-cycle response pulse
   * - ``upd_rsp_counter``
     - out
     - 16
     - 0
     - READ, READ_STAGE: counter of bank ``b`` at offset ``upd_offset[b]``,
       at ``[4b+3:4b]``
   * - ``upd_rsp_ptr``
     - out
     - 464
     - 0
     - READ, READ_STAGE: bits 115:0 of the pointer word of bank ``b`` at
       ``[116b+115:116b]``
   * - ``upd_rsp_fail``
     - out
     - 16
     - 0
     - BIST: fail bit ``8*copy + 4*kind + bank`` per table SRAM
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     -
     - as at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8 each
     - 0
     - scan chains 0 to 7 of the slice, ``scan_out`` tied to 0 in the RTL

``upd_rsp_counter``, ``upd_rsp_ptr`` and ``upd_rsp_fail`` are 0 whenever
``upd_rsp_valid`` is 0. The top merges the four slices' answers by OR and
relies on this.

The slice registers ``core_srst_n`` at its edge 1 (the first to see it low),
so ``key_ready`` and ``upd_ready`` are 0 from edge 2 and the pipelines and
responses are 0 from edge 3. After the release the slice writes zero to all
sixteen table SRAMs at once, one address a cycle from edge 3 to edge 258, and
raises ``key_ready`` and ``upd_ready`` at edge 259. This clear sends no
response.

The slice copies ``seed_value`` into its hash units at every edge of its
gated clock, and a key accepted at edge ``A`` is hashed with the value that
``seed_value`` has just before edge ``A+1``. The top changes ``seed_value``
during a core reset (to 0) and two edges after the engine takes a SEED, at
the edge that writes the SEED's response.

Table agent protocol
~~~~~~~~~~~~~~~~~~~~

.. list-table:: Table agent operations
   :header-rows: 1
   :widths: 8 14 78

   * - code
     - name
     - effect
   * - 0
     - (none)
     - taken and ignored, with no SRAM cycle and no response, and
       ``key_ready`` stays 1
   * - 1
     - READ
     - reads the counter and pointer word of every bank at ``upd_addr[b]``
       from the copy of lane 0, which costs lane 0 one acceptance
   * - 2
     - READ_STAGE
     - as READ, and the agent keeps the four counter words for RAISE
   * - 3
     - RAISE
     - writes the kept counter words, each with its counter at
       ``upd_offset[b]`` raised by 1, to ``upd_addr[b]`` of all four banks in
       both copies (one table write cycle). ``upd_mask`` is not used, and a
       counter of 15 wraps to 0
   * - 4
     - WRITE_PTR
     - writes ``upd_wdata[b]`` whole to pointer bank ``b`` at ``upd_addr[b]``
       for every bank in ``upd_mask``, in both copies (one table write cycle)
   * - 5
     - CLEAR
     - zeroes all sixteen table SRAMs, both copies at once, in 256 SRAM
       cycles. The response comes at ``T+261`` with ``upd_rsp_fail`` at 0
   * - 6
     - BIST
     - March C- over all sixteen table SRAMs (w0, up r0 w1, up r1 w0, down
       r0 w1, down r1 w0, r0) and then the clear of CLEAR, 2,816 SRAM cycles
       in all. The response comes at ``T+2821`` with ``upd_rsp_fail``
   * - 7
     - WRITE_CTR
     - writes ``upd_wdata[b]`` to counter bank ``b`` at ``upd_addr[b]`` for
       every bank in ``upd_mask``, in both copies (one table write cycle)

A request is taken at an edge ``T`` where ``upd_valid`` and ``upd_ready`` are
both 1. The agent takes at most one request a cycle, executes them in order
in the SRAM cycle ``T+5``, and answers in order:

* A READ or READ_STAGE taken at ``T`` is answered on ``upd_rsp_*`` from edge
  ``T+7`` to edge ``T+8``. A read after a write of the same word returns the
  new word, even when the two are taken back to back.
* READ_STAGE keeps its counter words at ``T+7``, and a RAISE taken at edge
  ``R`` uses the words kept at or before ``R+3``. Send RAISE only after the
  READ_STAGE's response.
* A WRITE_PTR or WRITE_CTR whose ``upd_mask`` is 0 writes nothing, but it
  still costs both lanes one acceptance.
* CLEAR and BIST lower ``upd_ready`` at ``T+1`` and raise it again at the
  edge of their response. They lower ``key_ready`` of both lanes over the
  same cycles.

Every write request (RAISE, WRITE_PTR, WRITE_CTR) sets ``key_ready`` of both
lanes to 0 for one cycle, and every READ and READ_STAGE does so on lane 0
only, in the cycle given in Lookup lanes. Requests taken back to back give
``key_ready`` at 0 in back-to-back cycles.

How the top drives the agent
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bus between the engine and a slice is registered twice each way. A
request that the engine raises in a cycle is registered at the next two
edges and offered to the slice for exactly one cycle, so the slice takes it
at the third edge. The slice's ``upd_ready`` reaches the engine two edges
late. The engine does not hold a request. It offers the first request of a
command only when it has seen ``upd_ready`` of the slice at 1, and it sends
the later requests of the command without checking it, because only a reset,
CLEAR or BIST lowers ``upd_ready``. Each response reaches the engine two
edges after the slice registers it.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - command
     - requests to the slice, in order
   * - INSERT
     - READ_STAGE at the new flow's words and offsets. If no counter is 15,
       a READ at the words and offsets of each resident, one a cycle as the
       locator returns them. If the insert is stored, RAISE with the new
       flow's words and offsets and then one WRITE_PTR a cycle, back to back,
       each with at most one word per bank
   * - DELETE, found
     - READ at the flow's four words (the offsets are not used), then one
       WRITE_PTR with one bank in ``upd_mask`` and the word on every bank's
       lane of ``upd_wdata``
   * - PRESET
     - WRITE_CTR with the header's bank in ``upd_mask``, its word address on
       all four banks and the word on all four lanes of ``upd_wdata``
   * - CLEAR, BIST
     - CLEAR or BIST, after which the engine sends nothing to any slice until
       the slice's response and the locators are done
   * - others
     - none

Known limitations
~~~~~~~~~~~~~~~~~

These are RTL behaviours that a sender other than the top's engine would
meet. The top never triggers them.

* **upd_ready falls one cycle late after CLEAR and BIST.** ``upd_ready`` is
  registered, so it is still 1 in the cycle after a CLEAR or BIST is taken
  at ``T``, and a request offered at ``T+1`` is taken. Its SRAM cycle falls
  under the march and is lost. A table write is dropped, and the tables end
  cleared all the same. A READ or READ_STAGE is answered at ``T+8`` with
  words that are not those of its address, and a READ_STAGE also keeps those
  words. A second CLEAR or BIST restarts the march one cycle later, and the
  two get a single response at the end of the second. The engine waits for
  the response of every CLEAR and BIST, so it does not offer a request in
  that cycle, and a command arriving on ``cfg_in`` meanwhile waits in the
  command FIFO.
* **RAISE wraps a counter of 15 to 0.** The top refuses such an insert with
  COUNTER_FULL before it raises anything.
* **A request offered while upd_ready is 0 is not taken, and the top does not
  repeat it.** The engine would then wait for a response that never comes.
  It does not happen, because the engine sends nothing to a slice in reset,
  CLEAR or BIST.

Fill limit
----------

The placement rule puts most new flows in bank 0, so a slice refuses its
first insert well before 2,048 flows. Irenal-FLE specification, Capacity,
gives the figure measured by the reference model and the PRESET rebuild that
stores all 2,048.
