Irenal-FLE specification
========================

Irenal-FLE is the exact-match flow lookup engine of a router's flow
classification stage. For every key offered on one of its eight key lanes it
returns, a fixed number of cycles later, whether the flow is stored and which
13-bit flow ID (one record in HBM) the record-fetch stage must read and check.
The block holds 2,048 flows for each of its four port groups and is configured
in band over a 64-bit AXI4-Stream pair. It is built in the ASAP7 PDK for
1.35 GHz at the SS corner (0.63 V, 100 C).

The Irenal-FLE interface specifies everything that is seen at the ports:
the port tables, the packet and response formats, the hash constants, the
command semantics and the outcome wherever two requests meet. The sign-off
limits are held in ``signoff/fle_slice.limits.toml`` and
``signoff/fle_top.limits.toml``.

Levels and names
----------------

The design has two levels. The slice is hardened once and placed four times.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - level
     - instances
     - contents
   * - ``fle_top``
     - top level
     - configuration decoder, command and response FIFOs, update engine with
       its own hash unit, seed registers, locator BIST and clear sequencer,
       eight ``fakeram7_2048x39`` locators, four slices
   * - ``fle_slice``
     - ``u_slice0`` to ``u_slice3``
     - two lookup pipelines, each with its own copy of the tables (four
       counter and four pointer ``fakeram_256x128`` macros), the table agent
       and the table clear and march test

All four slice instances use the same RTL and layout with no parameter
override. Slice ``s`` serves key lanes ``2s`` and ``2s+1``. The block holds 72
macros: 64 table SRAMs in the slices and 8 locators at the top.

The number of lookup pipelines per slice is set by ``PIPES`` in
``rtl/fle_pkg.sv`` and is 2. The only smaller value allowed is 1, which
halves the lookup rate and the table SRAM count. It is used only if a slice
synthesizes above 110,000 cells, the most that sign-off handles in one level
in this PDK. The slice synthesizes to 48,947 cells, so ``PIPES`` stays 2.

Every SRAM is instantiated through a wrapper (``fle_sram_256x128`` or
``fle_sram_2048x39``), which selects between functional and test access and
holds the macro's chip enable low while ``scan_en`` is 1. Clock gates are
instantiated through ``fle_clock_gate`` and synchronizers through
``fle_sync``.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 14 18 18 50

   * - clock
     - ``func``
     - ``shift``
     - notes
   * - ``core_clk``
     - 1.35 GHz (0.7407 ns)
     - 100 MHz (10 ns)
     - slices, update engine, locators, core halves of the FIFOs
   * - ``cfg_clk``
     - 500 MHz (2.0 ns)
     - 100 MHz (10 ns)
     - decoder, ``cfg_out`` register, configuration halves of the FIFOs.
       Asynchronous to ``core_clk`` in ``func``.

The block is specified at these rates only. The reset lengths of Resets and
the ordering rules of the Irenal-FLE interface are derived at them.

The design has two modes. In ``func``, ``scan_en`` and ``test_mode`` are 0.
In ``shift``, the tester drives both clock ports at 100 MHz and holds
``scan_en`` and ``test_mode`` at 1. Each level has one SDC file per mode in
``constraints/``.

Shifting leaves every register at a random value, so you must reset both
clock domains after leaving ``shift`` and before you use the block.

Data crosses between the two clocks only through the command and response
FIFOs. Their Gray pointers and the request and acknowledge bits of their
reset handshake pass through two-flop synchronizers (``fle_sync``), and a
FIFO entry is read in the other clock only after its write pointer has
crossed. Every crossing path is constrained by ``set_max_delay`` to one
``core_clk`` period (740.7 ps), and its hold check is removed. Each reset
port is constrained the same way into its synchronizer, to one period of its
own clock.

Resets
------

Both reset ports are asynchronous and active low. Every flip-flop has a
synchronous reset or none, because the ASAP7 scan flip-flops have no
asynchronous reset. Each port feeds a two-flop synchronizer, a pipeline
register and one last register per group of loads. In the core domain there
are five copies, one for the top's own logic and one for each slice's
``core_srst_n`` pin. Inside the slice, ``core_srst_n`` is registered once on
the free-running clock (``reset_early``) and once more on the slice's gated
clock (``reset``).

The table counts the edges of each clock after the reset port falls, for a
fall that arrives just after an edge.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - step
     - ``core_clk`` edge
     - ``cfg_clk`` edge
   * - synchronizer output low
     - 2
     - 2
   * - pipeline register low
     - 3
     - 3
   * - per-load copy low (``core_srst_n``, ``cfg_srst_n``), ``hold``
       asserted, ``cfg_in_tready`` low
     - 4
     - 4
   * - top registers at their reset values, FIFO reset request raised
     - 5
     - 5
   * - ``key_ready`` low, slice ``reset`` high
     - 6
     -
   * - last slice register at its reset value
     - 7
     -

A reset of either domain must also reset both halves of each clock-crossing
FIFO together, so that neither half restarts with the other's stale pointer.
``fle_reset_bridge`` does this with a request and acknowledge. The resetting
side raises its request and holds. The far side sees the request
through a synchronizer, flushes its halves and holds. The acknowledge returns
through a second synchronizer, and only then does the resetting side flush
its own halves. The request register holds itself set until that flush is
done, so the handshake finishes even after a short port reset. Each side
keeps ``hold`` asserted while its own synchronized reset is low and while it
sees its own request, the far side's request or the acknowledge. While
``hold`` is asserted, the decoder takes no beat, ``cfg_out`` takes no new
response from its FIFO and the engine starts no command.

You must hold each reset low for at least the length below. Before the port
is released, every register of its own domain has then taken its reset value
and the far halves of both FIFOs have been flushed.

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - reset
     - minimum length
     - margin
   * - ``core_rst_n``
     - 16 ``core_clk`` cycles (11.85 ns)
     - two cycles
   * - ``cfg_rst_n``
     - 8 ``cfg_clk`` cycles (16 ns)
     - one cycle

A core reset raises its request at core edge 5 (3.70 ns). The configuration
side sees it after at most two full ``cfg_clk`` periods (7.70 ns) and
flushes at its next edge (9.70 ns), which comes before core edge 14. A
configuration reset raises its request at cfg edge 5 (10.0 ns). The core
side sees it after at most two ``core_clk`` periods (11.48 ns) and flushes
at its next edge (12.22 ns), before cfg edge 7.

The testbench runs ``+test=reset_core``, ``reset_cfg`` and ``reset_both``
apply each reset alone, and both together, at exactly these lengths. Each
reset starts at a random time, and its start is also swept over a command
crossing.

What each reset does:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - reset
     - effect
   * - ``core_rst_n`` alone
     - All lanes go not ready and lookups in flight are lost. The update
       engine abandons its command. Commands in the command FIFO are lost,
       and so are responses that have not reached ``cfg_out`` when the
       configuration side holds. A packet whose beats are arriving is
       dropped through its ``tlast`` without a response. Every slice's seeds
       return to 0, and once the reset is released every slice
       clears its tables and the top clears the locators. A response beat
       already on ``cfg_out`` stays there until the host takes it, because
       the output register is reset by ``cfg_rst_n`` only.
   * - ``cfg_rst_n`` alone
     - The decoder drops any partly received packet and ``cfg_out`` drops its
       beat. Both FIFOs are emptied. The RTL's engine holds at most one
       command. If it has already taken one, that command runs to its end,
       because it may be part way through a commit, and its response is
       dropped. Tables, locators and seeds keep their contents and the lanes
       keep running. The pipelined engine (see Update engine) holds up to
       three commands and gives each its own discard mark.
   * - both
     - as a core reset, with the ``cfg_out`` beat dropped as well

No port accepts a transfer while the logic behind it is in reset or
initializing. ``key_ready`` stays low until the slice's table clear is done,
``cfg_in_tready`` is low while the configuration side holds, and
``upd_ready`` is low during the slice's reset and clear. Note that a port can
still take a transfer until the reset reaches it, at the edge given in the
table above, and the result or response of that transfer may be lost.

Initialization
~~~~~~~~~~~~~~

After a core reset, each slice writes zero to all sixteen of its SRAMs at
once, one address per cycle, which takes 256 cycles. ``key_ready`` rises when
the clear is done. That is 259 cycles after the slice's ``core_srst_n``
rises, or edge 263 after ``core_rst_n`` is released (Irenal-FLE interface,
Resets).

At the same time the top clears all eight locators in parallel, which takes
2,048 cycles plus a drain of six. The engine takes no command until the
locator clear is done and starts the first one at edge 2,062 after the
release. Commands that you send meanwhile wait in the command FIFO.

Power-up contents of every SRAM and register are random, and nothing depends
on them. Registers without a reset are either loaded before they are read
(data beside a valid bit) or hold values that nothing reads until loaded.

Lookup function
---------------

Each slice hashes the 320-bit key five times. Hash ``h`` is a CRC-32 of the
key with its own generator polynomial, XORed with the slice's 32-bit seed
``seed[h]`` and then passed through two rounds of a 4-bit S-box layer and a
bit permutation. Hashes 0 to 3 give the 13-bit bucket index of banks 0 to 3,
and hash 4 gives the 12-bit fingerprint. The polynomials, the S-box and the
permutation are given in the Irenal-FLE interface (Lookup function).

Five different polynomials keep the four bank indices of a key unrelated to
each other. With one polynomial the indices would differ only by a constant,
every counter of a key would tie, and every flow would land in bank 0. The
mixing stage is needed because a CRC is linear, so without it a new seed
would shift every bucket by the same constant and the same keys would keep
sharing buckets after a rebuild.

Bucket ``idx[b]`` of bank ``b`` has a 4-bit counter and is held in word
``idx[b][12:5]`` of the bank's counter and pointer SRAMs. A lookup reads the
four counter words and four pointer words of its key in one cycle, picks the
bank with the lowest counter (the lower bank on a tie) and hits when a valid
slot of that bank's pointer word has the key's offset and fingerprint.

Slice pipeline
--------------

Each lane feeds its own pipeline, which reads its own copy of the eight
table SRAMs. Edge ``eN`` is the ``N``-th rising edge after the accepting edge
``e0``.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - edge
     - registered at this edge
   * - e0
     - key and tag at the lane's input register (leaf-gated clock), valid on
       the free-running clock
   * - e1
     - partial parities of the five XOR trees, four key slices of 80 bits each
   * - e2
     - final XOR, seed and mixing, as four bank indices and the fingerprint
   * - e3
     - word address captured by the eight SRAMs (the table read)
   * - e4
     - SRAM outputs captured at the macro pins
   * - e5
     - per bank, the 4-bit counter selected and the four slots matched
   * - e6
     - lowest counter chosen, hit and local flow index of that bank
   * - e7
     - result registered at the slice's north edge
   * - e8
     - result registered again by the top and driven across the north strip
       to the result lane
   * - e9
     - result sampled by the record-fetch stage

The latency is 9 cycles both from idle and under load, which is the
specification's limit. The e8 register takes the cycle that the first plan
kept spare, because the results cross about 200 um of north strip from the
slice to the north edge (see Slice ports).

The SRAM outputs are registered at e4 rather than used in the same cycle,
because the macro's access time carries the larger derate of a typical-only
view (see Timing budgets). The slot match and the min-select then have a
full cycle each.

Slot matching is done in all four banks before the lowest counter is known.
Only 16 bits per bank (counter, hit and index) then travel to the
min-select, instead of four 128-bit words.

Table writes
------------

.. note::

   This section and Update engine describe the pipelined engine, which is
   planned and reviewed (Irenal-FLE design review, Review of the pipelined
   update engine plan) but not built yet. The RTL of this release runs one
   command at a time and writes counter and pointer words in separate cycles,
   as described in the Irenal-FLE interface. Its figures are given in
   Measured figures.

Only the table agent writes the slice's SRAMs, on requests from the update
engine. A *table write cycle* is one SRAM cycle in which the agent writes one
or more table SRAMs of the slice. It writes the same words to both copies in
that cycle, at most one word per macro. The counter and pointer macros are
separate and each takes its own address, so one write cycle may write
counter words and pointer words together. There are three kinds:

* a counter write cycle (WRITE_CTR) writes counter words of one to four
  banks, and every pointer macro of both copies is idle.
* a pointer write cycle (WRITE_PTR, CLEAR_SLOT) writes at most one pointer
  word per bank, and every counter macro of both copies is idle, as are the
  pointer macros of the banks that are not written.
* a raise cycle (RAISE) writes the four raised counter words of an insert
  and, in the same cycle, the insert's first pointer words, at most one per
  bank. Only the pointer macros of the banks that are not written are idle.

A key accepted at edge ``e0`` reads the tables at ``e3``. For a write cycle
at edge ``S``, the agent registers ``key_ready`` low on both lanes at
``S-4``, so that no key is accepted at ``S-3``. Each write cycle therefore
costs each lane of the slice exactly one acceptance slot, the one whose SRAM
read would fall on ``S``. The agent takes a request at edge ``A`` and
executes it at ``A+5``, which leaves it the cycle from ``A`` to ``A+1`` to
decide ``key_ready``.

The SRAMs have no write mask, so every pointer word is written whole, with
the three slots that do not change written with the value they hold. The
engine builds each word of an insert from a copy it has read, and the agent
builds the word of a delete from its own read (see Update engine, Delete).

The table below gives the table write cycles that each command costs in its
slice, as the reference model counts them. These counts do not change with
the engine. The pipelined engine uses one cycle fewer for every stored
insert, because RAISE shares its cycle with the first pointer words and a
stored insert always changes at least the new flow's word.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - command
     - table write cycles in the model
   * - INSERT, stored
     - one counter write cycle for the four raised counter words, then as
       many pointer write cycles as the bank with the most changed pointer
       words, all consecutive
   * - INSERT, refused
     - none
   * - DELETE, found
     - one pointer write cycle (the word with the flow's slot cleared)
   * - DELETE, not found
     - none
   * - PRESET
     - one counter write cycle (one counter word)
   * - CLEAR, BIST
     - the slice is not ready for the whole command instead
   * - SEED, NOP, QUERY, MALFORMED, BAD_OPCODE
     - none

The reference model returns this count for every command, and the testbench
sums it per slice.

Table reads
~~~~~~~~~~~

The engine's reads, and the agent's own reads for a scan or a delete, use
the macros that a lookup would otherwise use, so each read needs an SRAM
cycle in which its macros are free. The agent takes the first of these that
fits:

.. list-table::
   :header-rows: 1
   :widths: 16 54 30

   * - kind
     - SRAM cycle
     - cost to the lanes
   * - rider
     - a table write cycle already in the agent's pipeline whose idle macros
       cover the read: pointer words in a counter write cycle, counter words
       and unwritten pointer banks in a pointer write cycle, unwritten
       pointer banks in a raise cycle, in either copy
     - none
   * - stolen
     - the agent lowers ``key_ready`` of one lane for one slot and reads
       that lane's copy
     - one slot of that lane, counted as excess

A read taken at edge ``A`` can ride a write cycle whose SRAM edge is
``A+2`` to ``A+4``, which is a write taken in one of the three cycles before
it. A read that needs both counter and pointer words may be split over two
write cycles of different kinds, and it answers once both parts are
captured. A counter read rides only a cycle that comes after every counter
write still in the agent, so the counter words that the agent keeps for
RAISE are never stale.

A read that cannot ride is stolen at once. The agent registers the lane's
``key_ready`` low at ``A+1``, so that no key is accepted at ``A+2``, and
reads at ``A+5``. A read is never moved after it is taken, because the
insert budget and a delete's own write count on its edge. READ_NEW is stolen
on lane ``2s``, the read of a CLEAR_SLOT on lane ``2s+1``, and the resident
reads of a scan on the two lanes in turn, starting with ``2s+1``. The output
register of either lane can capture a read for the agent.

The agent does not wait for a bubble on an idle lane. A key that arrives
after all would push the read back by two cycles, which neither the insert
budget nor a delete's write can absorb.

A stolen read is the only engine access that costs a lookup slot outside a
table write cycle.

Update engine
-------------

The update engine runs in ``core_clk``, takes commands in the order of the
command FIFO and answers them in that order. It starts a command only when
the response FIFO has room. It holds up to three commands, one in each of
its stages:

* front end, with the hash, the command's locator read and an insert's
  READ_NEW,
* scan, while an insert waits for its slice's residents and is placed,
* commit, with the table write requests (RAISE, WRITE_PTR, CLEAR_SLOT,
  WRITE_CTR) and the locator writes.

Each slice's table agent scans the residents of an insert itself and reads
their locator entries from its own locator pair, because a resident costs a
locator read and a table read, and two bus round trips through the engine
for each resident would take the worst insert past its budget (see Insert
timing).

The testbench and the model are written from the Irenal-FLE interface,
which describes the RTL at freeze. Its slice port tables, its ``key_ready``
rules (Lookup lanes) and its rows in Where requests meet will change to the
behaviour given here together with the engine's RTL.

Insert
~~~~~~

An INSERT of flow index ``f`` runs in four steps.

#. Front end. The engine hashes the key with its own hash unit and reads the
   locator entry of ``f`` for INDEX_IN_USE. It sends READ_NEW to the slice
   as soon as the bank indices are ready, without waiting for the locator.
   If ``f`` turns out to be in use, it sends ABORT and answers
   INDEX_IN_USE. With the timing of Insert timing, ABORT reaches the agent
   two cycles before the first resident's locator request. If the scan has
   already started, the engine drops every response up to END, and the reads
   have changed nothing.
#. Scan. The agent reads the four counter words and four pointer words of
   the new flow, keeps the counter words for RAISE and returns the four
   counters and pointer words to the engine (response NEW). If no counter is
   15, it then takes the residents (the valid slots whose offset is the new
   flow's offset in that bank) in order of bank and slot. For each one it
   sends the flow index to its locator pair, one a cycle, and reads the
   counter and pointer words of the resident's four buckets straight from
   the returned entry. Each resident comes back to the engine as a response
   RESIDENT. The scan always ends with END, one cycle after NEW when there
   is no resident or a counter is 15.
#. Allocation. The engine takes each resident's locator entry from the
   locator read bus and its words from the agent. The entry arrives five
   edges before the words, and the engine compares the resident's bucket
   indices with the new flow's there. One edge after the words reach
   ``agent_*_q`` it registers the resident's raised counters (a bucket
   shared with the new flow counts one more). In the next cycle it picks the
   new bank, marks the resident as a mover if that bank differs from its
   current one and finds the mover's target word. The target is a working
   copy if the engine already holds that word (one of the new flow's four
   words or an earlier mover's target), and otherwise the pointer word of
   the new bank from the resident's own read. One cycle after the last
   resident the engine makes every placement at once, in the model's order:
   every mover's old slot cleared, then the new flow, then the movers by
   bank and slot. The placements into one word take its free slots from the
   lowest up in that order. The first placement that fails decides the
   status (DUPLICATE before GROUP_FULL for that placement). A refused insert
   writes nothing.
#. Commit. The engine sends RAISE together with the first changed pointer
   word of each bank, and then one WRITE_PTR per cycle, each with at most
   one changed word per bank. The commit has priority on ``req_*_q`` and
   sends its requests back to back, so the table write cycles of the insert
   are consecutive and no lookup reads between them. It writes the locator
   entry of ``f`` in the first cycle after allocation and the new banks of
   the movers after it, one a cycle. Locator writes cost no lookup slot.

Every refusal keeps its status and writes nothing, neither table nor
locator:

.. list-table::
   :header-rows: 1
   :widths: 20 10 70

   * - refusal
     - status
     - where it is found
   * - INDEX_IN_USE
     - 0x04
     - the engine's locator read of ``f``, corrected by the pending locator
       writes of every earlier command
   * - COUNTER_FULL
     - 0x01
     - a counter of the new flow is 15 in NEW. The agent sees it too and
       does not scan
   * - DUPLICATE
     - 0x03
     - a placement finds a valid slot with the same offset and fingerprint
       in its working word
   * - GROUP_FULL
     - 0x02
     - a placement finds no free slot in its working word

The engine keeps at most 20 working pointer words (the new flow's four and
one for each of up to 16 movers) and one record per resident. Placement
hands the changed words and the locator writes to the commit stage, which
holds its own copy of them, so the working words are free for the next
insert's NEW while the commit runs. The engine reports the number of movers
and the new flow's bank in the response.

Delete
~~~~~~

A DELETE reads the locator entry of its flow index, which gives the flow's
bank and bucket and so its pointer word. The engine sends CLEAR_SLOT with the
bank, the word address and the flow index, and clears the locator entry. It
makes no table read. The agent reads the word itself, clears the one valid
slot whose flow index matches, and writes the word back in both copies, so
the other three slots keep their values exactly. The read rides a write
cycle where one fits and is otherwise stolen at once on lane ``2s+1``, so
its SRAM cycle is no later than ``A+5`` and never moves. The write cycle is
at ``A+8``. The engine sends that slice nothing in the three cycles after a
CLEAR_SLOT, so that no later request reaches the SRAMs before the delete's
write.

If an earlier request still in the agent writes the same pointer word after
the read's SRAM cycle, the agent takes that request's word instead of the
SRAM's. This compare is on bank and word address.

Other commands
~~~~~~~~~~~~~~

PRESET sends WRITE_CTR (one counter write cycle) as before, and the rebuild
rule in Capacity is unchanged. QUERY reads the locator, and its outcome is
corrected like that of an insert. SEED, NOP, MALFORMED and BAD_OPCODE make
no table access.

CLEAR and BIST wait until the engine holds no other command, as before, and
then hold the front end from their start until their response. Their march
and clear use the locator pairs and the locator read bus, so a later
command's locator read would see a partly cleared locator, and its data on
``rdata_q`` would be ORed into the march reads.

The command after a SEED starts one cycle after ``seed_q`` is written, not
in the cycle after the SEED's command register. The front end's seed select
loads from ``seed_q`` and would otherwise hash an INSERT with the old seeds.
This costs one cycle after each SEED only.

Order and forwarding
~~~~~~~~~~~~~~~~~~~~

Commands overlap only in these ways, and each rule keeps the result equal to
running them one at a time. The engine holds up to three commands, so each
rule applies to every earlier command still in the engine, not only to the
one just before.

* The front end may read the locator and hash while earlier commands still
  run, but its outcome (INDEX_IN_USE, NOT_FOUND, the QUERY bits, the
  delete's bank) is taken only once every earlier command is decided. It is
  then corrected by the pending locator writes of all of them (up to 17 for
  an insert in commit), compared on flow index, and the latest write of a
  flow index wins.
* For each slice the engine counts the table requests and locator writes
  that earlier commands have still to send. It sends a READ_NEW or
  CLEAR_SLOT to a slice only when that count is zero. The command's reads
  then ride the earlier write cycles where they fit, and its locator scan
  finds every entry that the earlier commands wrote.
* The commit has priority on ``req_*_q`` and sends its requests back to
  back. A READ_NEW, CLEAR_SLOT or ABORT that falls due during a commit waits
  for its end. Splitting a commit would let a lookup read between its write
  cycles.
* Only one slice scans at a time, because the locator read bus
  (``rdata_q``) and the answer bus (``agent_*_q``) are each the OR of all
  four slices or pairs. The engine sends the next READ_NEW only once it has
  the running scan's NEW, and no earlier than ``8 + R`` cycles after the
  running READ_NEW, where ``R`` is the running scan's number of residents.
  The next NEW then reaches ``agent_*_q`` after the running END, and the
  next scan's locator entries reach ``rdata_q`` after the running scan's
  last one. A front-end locator read is sent only where its data reaches
  ``rdata_q`` before the first entry a running scan can return (13 edges
  after its READ_NEW) or after its last (``12 + R`` edges after).
* Each locator pair has its own write enable and read select in
  ``access_*_q``, so a write to one pair never turns a read of another pair
  into a write.
* Only a rider can read a word before an earlier command writes it, since
  a stolen read comes after every earlier request. The agent replaces such
  a word by the word of the later write cycle, which it still holds in its
  pipeline, compared on kind, bank and word address. No rider reads ahead
  of a CLEAR_SLOT's write, because of the three empty cycles after it. The
  engine therefore never forwards table words.
* A slice scans from READ_NEW until its END. In that time the engine sends
  that slice no request but ABORT and makes no access to its locator pair,
  so the agent's SRAM cycles and the pair's port belong to the scan.

Table agent
~~~~~~~~~~~

The agent keeps its five-edge pipeline, its ``key_ready`` rule for write
cycles and its response register. These are its changes:

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - part
     - change
   * - request
     - ``upd_op`` grows to 4 bits for READ_NEW, ABORT and CLEAR_SLOT,
       ``upd_index`` carries the flow index of a CLEAR_SLOT, and
       ``upd_ptr_addr`` the pointer word addresses of a RAISE
   * - scan
     - resident mask from the new flow's pointer words at lane 0's output
       register, one locator request a cycle on ``loc_req_*``, stopped by
       ABORT or a counter of 15
   * - resident read
     - the returned entry on ``loc_entry_*`` loads the agent's address
       register straight from the pins, so the read is five edges after the
       locator request. The engine sends the slice nothing during a scan, so
       a resident read has no write cycle to ride and is always stolen. The
       lane's ``key_ready`` is registered low four edges before the read
       (``X+1`` in Insert timing).
   * - riders
     - a read merges into a write cycle in stages b to d whose idle macros
       cover it, with its own counter and pointer address per bank, since a
       rider and its write cycle use different words. A rider's words are
       replaced by those of later writes still in stages b to e
   * - stolen reads
     - READ_NEW on lane ``2s``, CLEAR_SLOT on lane ``2s+1`` and resident
       reads on the lanes in turn. The output register of lane 1 as well as
       lane 0 can capture for the agent
   * - raise cycle
     - a write-data stage of 1,024 bits that holds the raised counter words
       and the pointer words side by side (about 512 more flops), and
       separate counter and pointer addresses, which the riders need as well
   * - CLEAR_SLOT
     - slot clear by flow index, read stolen at once when it cannot ride,
       forwarding from later writes of the same word, write cycle at
       ``A+8``
   * - response
     - a kind field (NEW, RESIDENT, END, MARCH) and the resident's bank and
       slot
   * - root gate
     - the scan and a pending CLEAR_SLOT count as busy

The upd and scan ports
~~~~~~~~~~~~~~~~~~~~~~

Each request is one transfer on ``upd_valid`` and ``upd_ready``. The agent
takes at most one request a cycle and executes it in order.

.. list-table:: Table agent requests
   :header-rows: 1
   :widths: 8 16 16 60

   * - code
     - name
     - fields used
     - effect
   * - 1
     - READ_NEW
     - ``addr``, ``offset``
     - reads the counter and pointer words of every bank, keeps the counter
       words, answers NEW, then scans the residents and answers RESIDENT for
       each and END
   * - 2
     - ABORT
     -
     - stops the scan of the last READ_NEW and answers END, with no SRAM
       cycle
   * - 3
     - RAISE
     - ``addr``, ``offset``, ``ptr_addr``, ``mask``, ``wdata``
     - raise cycle: the kept counter words raised at ``offset``, and the
       pointer words of the banks in ``mask`` at ``ptr_addr``
   * - 4
     - WRITE_PTR
     - ``addr``, ``mask``, ``wdata``
     - pointer write cycle of the banks in ``mask``
   * - 5
     - CLEAR
     -
     - as before
   * - 6
     - BIST
     -
     - as before
   * - 7
     - WRITE_CTR
     - ``addr``, ``mask``, ``wdata``
     - counter write cycle of the banks in ``mask`` (PRESET)
   * - 8
     - CLEAR_SLOT
     - ``addr``, ``mask``, ``index``
     - reads the pointer word of the one bank in ``mask``, clears the valid
       slot holding ``index`` and writes the word back at ``A+8``. The
       engine sends the slice nothing in the next three cycles.

.. list-table:: Agent responses, one-cycle pulses on ``upd_rsp_valid``
   :header-rows: 1
   :widths: 14 86

   * - kind
     - fields
   * - NEW
     - the new flow's counter in each bank (``upd_rsp_counter``) and its
       four pointer words (``upd_rsp_ptr``)
   * - RESIDENT
     - the resident's bank and slot (``upd_rsp_slot``), and the counters
       and pointer words of its four buckets (``upd_rsp_counter``,
       ``upd_rsp_ptr``)
   * - END
     - none, since the engine knows the residents from NEW
   * - MARCH
     - the fail bits (``upd_rsp_fail``) after CLEAR and BIST, as before

.. list-table:: New slice ports
   :header-rows: 1
   :widths: 26 6 68

   * - port
     - dir
     - function
   * - ``upd_op[3:0]``
     - in
     - operation, one bit wider
   * - ``upd_index[10:0]``
     - in
     - CLEAR_SLOT: flow index
   * - ``upd_ptr_addr[31:0]``
     - in
     - RAISE: pointer word address of bank ``b`` at ``[8b+7:8b]``
   * - ``upd_rsp_kind[1:0]``, ``upd_rsp_slot[3:0]``
     - out
     - response kind, and the bank and slot of a RESIDENT
   * - ``loc_req_valid``, ``loc_req_index[10:0]``
     - out
     - locator read of one resident, registered in the agent
   * - ``loc_entry_valid``, ``loc_entry_idx[51:0]``
     - in
     - that resident's four bucket indices, three edges after the request

The locator pair's address register takes ``loc_req_*`` from its slice and
gives it priority over the engine. The pair's read register drives
``loc_entry_*`` and, as before, the engine's read bus, so the engine
receives every resident's entry in scan order. All these ports are
registered on both sides and take the 450 ps budget of ``upd_*``.

Buses
~~~~~

The engine lies in the middle of the north strip, and the slices and locator
pairs lie up to 400 um from it, more than a buffered wire crosses in one
cycle with logic in front of it. Every bus between them therefore takes two
registers, one beside the engine and one beside the slice or locator pair.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - bus
     - beside the engine
     - beside the slice or pair
   * - table agent requests
     - ``req_*_q``
     - ``upd_*_q[s]``
   * - table agent answers and ``upd_ready``
     - ``agent_*_q``, the OR of the four slices
     - ``upd_rsp_*_q[s]``, ``upd_ready_q``
   * - seeds
     - ``seed_q[s]`` in the engine
     - ``seed_out_q[s]``, loaded the cycle after a SEED
   * - locator accesses
     - ``access_*_q``, with a write enable and a read select per pair
     - ``addr_q[p]``, ``wdata_q[p]``
   * - locator read data
     - ``rdata_q``, the OR of the four pairs
     - ``pair_rdata_q[p]``

Each of these adds a cycle to the engine's round trips but none to a lookup.
The first routed top with one register on these buses missed setup by up to
668 ps at global route, on the request data, the seeds and the locator data
(run top-14). The scan link between a slice and its own pair is short (the
pair stands 24 um above its slice) and keeps one register on each side.

These latencies follow from the registers above and the agent's pipeline:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - path
     - edges
   * - engine request to the agent taking it
     - 2
   * - agent taking a request to its SRAM cycle
     - 5
   * - SRAM cycle to lane 0's output register, to ``upd_rsp``
     - 1, 2
   * - ``upd_rsp`` to the engine's own register
     - 3
   * - engine locator request (``access_*_q``) to the locator SRAM, to
       ``rdata_q``
     - 2, 4
   * - scan request to the locator SRAM, to ``loc_entry_*`` registered
     - 2, 4
   * - ``loc_entry_*`` registered to the resident's SRAM cycle
     - 1

Insert timing
~~~~~~~~~~~~~

The table follows the worst legal insert from its last beat on ``cfg_in`` to
the SRAM read of the first lookup of the new flow that hits. It counts
core edges from edge 0, the last core edge at or before the ``cfg_clk`` edge
that takes the last beat. It takes the late phase of that ``cfg_clk`` edge,
in which the FIFO's write pointer misses the first synchronizer flop at
edge 1. Edge ``X`` is the scan request of a resident, and ``X = 15 + r`` for
resident ``r`` (0 to 15).

.. list-table:: Worst legal insert, 16 movers, 13 table write cycles
   :header-rows: 1
   :widths: 14 86

   * - edge
     - event
   * - 3
     - write pointer through both synchronizer flops, command FIFO not empty
       (edge 2 when the ``cfg_clk`` edge falls early in the core period)
   * - 4
     - command register, hash partial parities loaded from the FIFO head
   * - 5
     - bank indices and fingerprint, INDEX_IN_USE locator read in
       ``access_*_q``
   * - 6
     - READ_NEW in ``req_*_q``
   * - 8
     - agent takes READ_NEW, lane ``2s`` ``key_ready`` low at 9 (stolen read)
   * - 10
     - INDEX_IN_USE known in the engine (an ABORT would reach the agent at 13)
   * - 13
     - SRAM read of the new flow's words
   * - 14
     - words at lane 0's output register, residents and COUNTER_FULL found
   * - 15
     - scan request of resident 0, NEW at ``upd_rsp`` (in the engine at 18)
   * - ``X+1``, ``X+2``, ``X+3``
     - pair address register, locator SRAM read, pair read register
   * - ``X+4``
     - entry in the agent's address register (the lane's ``key_ready`` was
       registered low at ``X+1``), and in ``rdata_q``, where the engine
       marks the buckets shared with the new flow
   * - ``X+5``
     - SRAM read of the resident's counter and pointer words
   * - ``X+6``, ``X+7``
     - lane output register, ``upd_rsp``
   * - ``X+8``, ``X+9``
     - ``upd_rsp_*_q[s]``, ``agent_*_q``
   * - ``X+10``
     - raised counters of the resident
   * - ``X+11``
     - resident record in the engine with its new bank and target word
   * - 41
     - record of resident 15 (``X = 30``)
   * - 42
     - all 17 placements made, status known
   * - 43
     - RAISE with the first pointer words in ``req_*_q``, agent takes it
       at 45
   * - 50
     - raise cycle
   * - 51 to 62
     - 12 WRITE_PTR cycles
   * - 60
     - first acceptance after the commit
   * - 63
     - SRAM read of the first lookup that hits

The worst insert therefore takes 63 cycles, one within the specification's
limit of 64. It uses 13 table write cycles, one fewer than the model's 14.
If the engine issued the residents' locator and table reads itself, its
first locator request would wait for NEW in the engine (``access_*_q`` at 19
instead of the scan request at 15), and each resident record would be ready
18 edges after its locator request instead of 11, so the same insert would
take 74 cycles.

These four steps rest on timing that the RTL does not have yet:

* the hash's first stage loads from the command FIFO's head in the start
  cycle (edge 4). This makes the FIFO read mux and the 80-bit partial parity
  trees one crossing path, which must meet its 740.7 ps bound.
* the agent's address register takes ``loc_entry_*`` straight from the
  slice's pins (edge ``X+4``), within the 268.7 ps that the slice keeps for
  its inputs.
* the min-select of a resident's new bank and the search for its target
  word among the working words fit in the one cycle after its raised
  counters (edge ``X+11``). The RTL at freeze spends a register on each. The
  resident stage must be shown to meet 740.7 ps in synthesis before its RTL
  is written.
* the placement of edge 42 fits in one cycle, because the record of each
  resident is compared with the earlier ones as it arrives.

Each costs one cycle if it does not hold. With one cycle of margin, the
worst insert takes 64 cycles with any one of them lost and 65 with two, so
all four are requirements and none is a spare. The figure also rests on two
rules of the design: RAISE shares its cycle with the first pointer words
(without it, 64), and a READ_NEW or resident read is never moved after it is
taken (a read moved by lanes that wake up costs two cycles).

The 63 cycles hold for an insert that finds no other scan in the engine.
``insert_cycles`` measures an insert that meets an idle engine (Measured
figures). A second worst insert whose last beat comes one packet (16 cycles)
after the first's may send its READ_NEW only 24 cycles after the first's
(Order and forwarding), which is 8 cycles later than it would alone, so it
takes 71 cycles on another slice. On the same slice it
also waits until the first has sent its last locator write (edge 59) and
takes 101 cycles. Both figures include the wait behind the first insert,
which the limit of 64 cycles does not count, and the directed run
``+test=worst_insert`` measures one insert alone.

An insert without residents has its NEW response in the engine at 18,
places the new flow at 19, sends RAISE with the new flow's pointer word at
20 and writes it at 27, so it takes 28 cycles (27 in the early phase).

A lookup sees a whole insert or none of it, because all of its table write
cycles are consecutive, the first of them writes the raised counters and
the first pointer words together, and no key is accepted whose read falls
in them. Reads never change the tables, and a refused insert sends no
write. None of this touches the lookup pipeline, so the latency does not
change.

Write stalls under sustained load
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the sustained run (``+test=workload``) the lanes are idle while 24 flows a
slice are inserted, and then every lane offers a key every cycle while 64
INSERT and DELETE pairs go to the slices in turn.

``write_stall_excess`` is counted for each lane and taken as 0 for a lane
that lost fewer slots than the model allows (Measured figures). A stored
insert uses one write cycle fewer than the model counts, so it leaves each
lane of its slice one spare slot for that slice's reads.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - part of the run
     - expected excess
     - reason
   * - prefill, 96 inserts on idle lanes
     - 0
     - lane ``2s`` spends its spare slot on the stolen READ_NEW, and lane
       ``2s+1`` keeps its own
   * - busy window, 64 INSERT and DELETE pairs
     - 0
     - against the model's count of the pair, lane ``2s`` loses the
       READ_NEW, the insert's write cycles less one and the delete's write.
       Lane ``2s+1`` loses the same write cycles and at most the delete's
       read, which is stolen when it cannot ride the raise cycle
   * - residents
     - about 0
     - one stolen read per resident on the lanes in turn. Lane ``2s+1`` has
       a spare slot from each prefill insert and each delete whose read
       rode, and the run at freeze had no resident in the busy window

A DELETE reaches the engine about three cycles after the INSERT before it
and reads its locator entry while the INSERT waits for NEW. Its CLEAR_SLOT
goes out right behind the insert's last locator write (edge 21 on the
timing of Insert timing for an insert without residents), and the agent
takes it one cycle after RAISE, whose SRAM cycle then lies in the rider
window. The read rides unless its bank is one that the raise cycle writes.
Most flows sit in bank 0 (Capacity), so it is often stolen on lane
``2s+1``, which still leaves that lane within the model's count.

The expected ``write_stall_excess`` is therefore 0, the specification's
limit, against 224 measured on the RTL at freeze. It rests on the raise
cycle. With RAISE in a write cycle of its own, the busy window alone would
give 64, one stolen READ_NEW per insert, because an insert needs all four
counter words and all four pointer words before its own first write and no
write cycle leaves all eight free.

Memory BIST
-----------

BIST is a slice initialization. On a BIST command the slice lowers
``key_ready`` of both lanes and runs a March C- test over all sixteen table
SRAMs of both copies at once. The keys that it accepted before read the
tables before the test starts and finish as usual. The top runs the same
test over the slice's two locators. The slice then clears its SRAMs as after
reset, and the locators' test ends with a pass that writes 0 and a pass that
reads 0, so a BIST erases every flow of the slice, whether it passes or
fails. The response gives one fail bit per SRAM, in the layout given in the
Irenal-FLE interface (Responses).

Capacity
--------

The placement rule limits how full a slice can get. Right after a new flow's
own raise, most of its counters read 1, so ties are common and most flows go
to bank 0, whose 1,024 slots (256 words of four) then fill. The rule, the tie
order and the slot count are fixed, and the design keeps them exactly.

The reference model measures the fill before the first refusal (``make
model-tests``, test ``fill``). Random keys are inserted into a cleared slice
under 200 seed sets until the first refusal.

.. list-table::
   :header-rows: 1

   * - figure
     - flows
   * - fill before the first refusal, median
     - 255
   * - fill before the first refusal, minimum
     - 87
   * - fill before the first refusal, maximum
     - 419
   * - required
     - 2,048

Every run ended with GROUP_FULL. The required 2,048 flows per slice are
therefore a miss under random inserts, and the project lists it with this
figure and cause.

The control plane can still store all 2,048 flows of a slice with PRESET,
because it knows every flow before a rebuild. To rebuild, you:

#. CLEAR the slice and give it new seeds with SEED.
#. Hash every flow. For each flow choose a bucket that no other flow of the
   slice hashes to in that bank, in a word that holds fewer than four chosen
   buckets. Count each flow's private buckets (those that no other flow of
   the slice hashes to in that bank) once, before any choice, and take the
   flows with the fewest first. Among a flow's choices take the least loaded
   word. A flow with no such bucket takes the bucket with the fewest other
   flows, in a word with room.
#. PRESET every counter word (1,024 commands). A chosen bucket starts at 0,
   a chosen bucket shared with other flows at 2, and every other bucket at 8.
#. INSERT the flows in any order.

Each insert then raises its chosen counter to 1 or 3 and the others to 9 or
more, so each flow lands in its chosen bucket and no resident moves. The
model's ``preset`` test rebuilt a slice in this way under 20 seed sets, and
all 2,048 flows were stored and found in every one. An unchosen bucket starts
at 8, so it takes seven flows and refuses the eighth with COUNTER_FULL. That
did not happen in those runs.

A slice therefore holds 2,048 flows through the rebuild rule, and that is its
capacity. The fill with cleared counters (a median of 255 flows before the
first refusal) stays as described above and is documented behaviour, so you
must rebuild a slice by the rule before it holds more flows than that. The
testbench run ``+test=seed_clear`` shows this on the RTL. It rebuilds slice 1
under new seeds with 1,024 PRESET commands and 2,048 inserts, and every insert
is answered OK. Every flow then hits with its own flow ID on both lanes of the
slice, and 32 keys that were never inserted miss.

Measured figures
----------------

The testbench prints these figures with ``FIGURE NAME VALUE`` lines. The
limits files hold the targets.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - figure
     - how it is measured
   * - ``latency_cycles``
     - the largest number of core edges from a key's accepting edge to the
       edge at which its result is sampled, over every key of the run
   * - ``write_stall_excess``
     - for each lane, the cycles with ``key_ready`` low outside reset,
       initialization, CLEAR and BIST, less the table write cycles of that
       lane's slice as the model counts them, taken as 0 where negative and
       summed over the lanes. The testbench also prints the figure of each
       lane
   * - ``insert_cycles``
     - the largest number of core cycles from the last beat on ``cfg_in`` of
       an INSERT that meets an idle engine (so the clock crossing is
       included) to the table read of the first lookup of the new flow that
       hits
   * - ``lookup_rate_milli``
     - accepted keys per core cycle over all lanes, times 1000, over the busy
       window of the sustained run (``+test=workload``), at most 8,000 less
       the stalls

The RTL at freeze runs one command at a time and reads the tables through
the copy of pipeline 0 outside any write cycle. Each of these reads costs
lane ``2s`` one slot, once for every INSERT that passes the flow index check,
once for each of its residents and once for every DELETE that finds its flow.
In the workload run that is 160 inserts and 64 deletes, which is the 224
below, with no resident. All of it falls on the even lanes, and every odd
lane loses exactly its write cycles, so taking each lane's figure as at
least 0 leaves the 224 as it was.

Its worst legal insert has 16 residents, all of which move, and takes 14
table write cycles in the model (test ``worst``). That engine places one flow
in three cycles, so the 17 placements alone take 51 cycles, and the directed
run ``+test=worst_insert`` measures 133.

The last column gives the figures derived in Update engine for the
pipelined engine. That engine is not built yet, and no run has measured
them.

The testbench gave these figures on the RTL in the simulator (``make
tb-run``). Sign-off's bench check runs the same tests again on the RTL and on
the netlists.

.. list-table::
   :header-rows: 1

   * - figure
     - run
     - result
     - target
     - derived for the new engine
   * - ``latency_cycles``
     - every run
     - 9
     - at most 9
     - 9
   * - ``write_stall_excess``
     - ``+test=workload``
     - 224
     - 0 (miss)
     - 0
   * - ``lookup_rate_milli``
     - ``+test=workload``
     - 7,850
     - recorded
     - not derived
   * - ``insert_cycles``, inserts without residents
     - ``+test=smoke``
     - 37
     - at most 64
     - 28
   * - ``insert_cycles``, worst legal insert
     - ``+test=worst_insert``
     - 133
     - at most 64 (miss)
     - 63

Idle power
----------

With no keys and no configuration traffic, the standard-cell power must be
at most 15% of full load. Each slice therefore gates its clock at the root,
beside its south-edge clock pin, and the rest of the slice runs from that
gated clock.

The root gate's enable comes only from registers: any valid bit from e0 to
e7, a table agent request in flight or a response pending, the registered
reset and the slice's ``reset``, the table clear or march test, and
``test_mode``. A raw ``key_valid`` cannot drive it, because the root gate
sees the clock a whole tree earlier than the registers that the 300 ps input
budget counts from, which would leave negative slack on the enable.

Registers that must see an idle slice's first event are on the free-running
clock ahead of the root gate. These are the e0 valid bit of each lane, the
agent's request valid bit and the first reset stage (``reset_early``). The e0
key and tag registers and the agent's request registers sit behind leaf gates
on that branch, each enabled by its own handshake (``key_valid`` and
``key_ready``, ``upd_valid`` and ``upd_ready``). Seeds are copied into the
slice on the gated clock. They are captured one edge before the hash uses
them, so a key's own e0 valid bit opens the root gate in time.

Note that the registers that drive the root enable sit behind the root gate
itself, so the enable path loses the clock tree latency below the gate. A
trial clock tree on the placed slice left it 27.7 ps short
(``runs/slice-04.rst``). This item is still open.

The top gates its own registers in groups, each behind its own
``fle_clock_gate``. Every enable comes from registers: the engine's state
register (``state_q`` outside ``S_IDLE``), a valid bit, or a copy of the
engine's state beside a slice or locator pair. The valid bits, the reset
pipelines, the synchronizers, the FIFOs, the engine's state and command
registers and every register that drives an enable stay on the
free-running clock. The register counts below are those of the synthesized
netlist.

.. list-table::
   :header-rows: 1
   :widths: 34 30 12 24

   * - group
     - gate
     - registers
     - enable
   * - request stage beside the engine
     - ``u_request_gate``
     - 573
     - engine outside ``S_IDLE``
   * - answer merge beside the engine
     - ``u_answer_gate``
     - 496
     - engine outside ``S_IDLE``
   * - request registers beside slice ``s``
     - ``g_slice_bus[s].u_request_gate``
     - 571 each
     - ``slice_open_q[s]``
   * - answer registers beside slice ``s``
     - ``g_slice_bus[s].u_answer_gate``
     - 496 each
     - the slice's ``upd_rsp_valid``, ``upd_rsp_valid_q[s]``, reset
   * - seeds beside slice ``s``
     - ``u_engine.g_seed[s].u_seed_gate``
     - 160 each
     - ``slice_open_q[s]``
   * - engine's working registers, seeds and hash
     - ``u_engine.u_work_gate``
     - 6,665
     - engine outside ``S_IDLE``, reset
   * - locator access stage
     - ``u_locator.u_access_gate``
     - 92
     - engine outside ``S_IDLE``
   * - address and data beside pair ``p``
     - ``u_locator.g_pair_regs[p].u_pair_gate``
     - 89 each
     - ``pair_open_q[p]``
   * - read data beside pair ``p``
     - ``u_locator.g_pair_rdata[p].u_rdata_gate``
     - 78 each
     - ``read_sel_q[p]``
   * - merged read data
     - ``u_locator.u_rdata_gate``
     - 78
     - any bit of ``pair_sel_q``

That is 25 gates in front of 13,480 of the top's 16,032 registers. The rest
are 1,002 registers on the free-running ``core_clk`` and the 1,550 registers
of ``cfg_clk``, which are not gated. The result registers (56 for each
slice) stay on the free clock. A gate enabled by the slice's ``res_valid``,
which leaves the slice late in the cycle, missed setup at its enable by
29.3 ps (run top-25). The command FIFO's entries are not gated either,
because they are written from the ``cfg_in`` port in the cycle that a beat
arrives and no register knows of a write a cycle ahead.

A gate beside a slice or locator pair cannot take its enable from the
engine's state, which lies up to 400 um away. ``slice_open_q[s]`` and
``pair_open_q[p]`` therefore copy, beside the slice and the pair, whether the
engine is outside ``S_IDLE`` with a command for that slice, and also the
reset. A request reaches the far registers two edges after the engine raises
it, so the copy, one edge old, opens the gate in time. The answer gates open
for the slice's valid pulse and for the cycle after it, which brings back
the zeros that the slice drives between pulses. Their enable comes from the
slice's output registers, which are clocked late on the slice's gated clock,
about when the top's registers beside the slice are.

The ratio is measured on the final netlist with the activity of the
sustained run (``+test=workload``), which prints the idle window
(``idle_start_ns``, ``idle_end_ns``) and the busy window.

.. list-table::
   :header-rows: 1
   :widths: 60 15 25

   * - netlists
     - top's gates
     - idle to full load
   * - final netlists of top-20
     - none
     - 16.76%
   * - synthesized top with the slice's final netlist, without parasitics
       and clock trees
     - none
     - 15.38%
   * - the same
     - all
     - 4.71%
   * - final netlists of top-26, with extracted parasitics and both clock
       trees
     - all
     - 5.68% (11.93 of 210.06 mW at SS)

Floorplan
---------

Slice
~~~~~

Pipeline 0 is the west half of the slice and pipeline 1 the east half. Each
half has two bank pairs side by side in each of two macro rows. A bank pair is
the counter and pointer macro of one bank, mirrored (MY and R0) so that their
pin edges face one shared 8 um channel, which holds that bank's address
fan-out, counter select and slot match. The two macro rows stand directly on
top of each other, separated only by their halos, and span the slice above a
17 um south strip. The strip holds the key registers and the hash trees,
whose wires need horizontal layers. The min-select, the result registers and
the table agent lie in the columns between the bank pairs, which are a
column between the two pairs of each half and one in the centre. The
macros are placed on a 0.432 um by 0.192 um grid so that their M4 pins sit
on track.

The outline is derived from a 62% standard-cell utilization, counted as the
synthesized cell area over the slice core less the macros and their 1.08 um
halos.

* Macro area: 16 x (16.72 + 2.16) x (84 + 2.16) = 26,027 um2.
* Core area: cell area / 0.62 + 26,027 um2.
* Core height: the south strip, two macro rows with their halos and the grid
  rounding, 189.54 um.
* Core width: core area over the height, on the 0.054 um site grid. The width
  left beside the four bank pairs (4 x 41.44 um) is shared 6% to each edge
  column, 29% to each column between pairs and 30% to the centre column.
* A 2.16 um margin is added on every side of the die.

.. list-table::
   :header-rows: 1

   * - basis
     - cell area
     - slice die
   * - first estimate, 60,000 cells at about 0.134 um2
     - about 8,060 um2
     - about 175 x 223 um
   * - synthesis at RTL freeze, 48,525 cells, macro rows apart with a north
       strip (runs up to slice-12)
     - 7,234.3 um2
     - 188.082 x 209.52 um (39,407 um2)
   * - the same, full-height macro rows with all logic in columns (run
       slice-13, not adopted)
     - 7,234.3 um2
     - 222.858 x 176.85 um (39,412 um2)
   * - synthesis after the clock gate changes, 48,715 cells, south strip
       (run slice-16)
     - 7,242.9 um2
     - 203.31 x 193.86 um (39,414 um2)

The slice's die-area goal is 39,450 um2. Three outlines were laid out. With
the macro rows spanning the whole height (run slice-13), the hash trees of
each pipeline spread over all its columns, every wire between columns
crossed a macro on M6 alone, the global route overflowed by 22,147 tracks
and the slice ended 124.6 ps short. The south strip gives the hash its
horizontal layers back, and the slice closes (runs slice-14, slice-16). The
details of the floorplan are in ``flow/README.rst``.

Top
~~~

The four slices sit in a row along the south edge, slice ``s`` under key lanes
``2s`` and ``2s+1``, with channels of at most 12 um between them. Their pitch
is the slice width plus 12 um, rounded down to the 0.432 um macro grid. A
strip of 24 rows (6.48 um) under the slices holds the top's key-lane buffers
and the core clock spine.

The north strip holds the eight locators and the update engine. The first
floorplan put the locators in two rows of four, turned by 90 degrees, with
the engine between the rows, which keeps the strip 65 um tall. A first trial
of the top with stand-in slices showed that the router finds no access point
on any of the 736 signal pins of the turned locators, while upright locators
routed with no violation (``runs/top-01.rst``). The locators therefore stand
upright in one row of eight. The two locators of slice ``s`` sit over it at
a quarter and three quarters of its width with their pin edges facing each
other. The pairs of slices 1 and 2 stand 57.5 um further out, so that the
update engine has 200.6 um between the two middle locators. At the quarter
points the middle locators stood 90 um apart, and the engine's logic, about
190 um wide, lay across both columns (run top-16).

The locators stand 24 um above the slices and 6.71 um below the north edge
(4.32 um on the frozen outline), and the north strip is 195.2 um tall. The
locators block M1 to M4 across their columns, so the channel under them
carries the engine's buses along the strip on M2, M4 and M6. With 4.32 um
there, 5,251 nets had to cross the two locator columns beside the engine on
4,390 tracks (run top-11).

The placer chooses where the top's registers are placed. Regions 24 um tall
above each slice for that slice's 1,288 request, response, seed and result
registers raised the global route's demand to 326% of the tracks at the
slices' north edges, and the global route failed (run top-14). Instead,
every signal net of up to 16 pins on a slice's or a locator's pins is
weighted 8 in placement, which keeps the registers at those pins beside them
(runs top-16 and top-17). The top is placed at a density of 0.50, because at
0.60 the engine packed itself against the channel under the locators (run
top-17).

.. list-table::
   :header-rows: 1

   * - slices and locators
     - slice pitch, channel
     - die
     - width to height
   * - first estimate, turned locators
     - 186.62 um, 11.62 um
     - 739.2 x 299.2 um
     - 2.47
   * - slice at RTL freeze (188.082 x 209.52 um), upright locators with the
       24 um channel
     - 200.016 um, 11.934 um
     - 792.45 x 415.53 um (329,287 um2)
     - 1.91
   * - full-height slice (222.858 x 176.85 um), not adopted
     - 234.792 um, 11.934 um
     - about 931 x 383 um
     - about 2.43
   * - slice with a south strip (203.31 x 193.86 um), run top-25
     - 215.136 um, 11.826 um
     - 853.038 x 399.87 um (341,104 um2)
     - 2.13

The die is four slice pitches and the margins in width, and the slice, the
6.48 um south strip, the 195.2 um north strip and the margins in height. It
is 853.038 x 399.87 um, under the top's die-area goal of 358,000 um2, and
2.13 times as wide as it is tall, not about 2.5 times as the requirements
ask. This is listed as a miss. The full-height slice would give about 2.43,
but does not close (run slice-13). The north strip is fixed by the upright
locators (166.6 um) and the 24 um channel under them, so the ratio can only
come closer to 2.5 with a lower slice. The floorplan check holds the
ratio at 2.13 or more and the slice height at 193.86 um.

Note that the slice's result pins sit at the two ends of its north edge and
the table agent's pins between 12% and 88% of it, clear of the locators at a
quarter and three quarters of the slice. With the result pins under the
locators and the agent's pins spread over 6% to 94%, the top's first global
route overflowed by 162,792 tracks in the channel under the locators (run
top-24).

Pins are placed by edge:

.. list-table::
   :header-rows: 1

   * - edge
     - top
     - slice
   * - south
     - key lanes under their slice, ``core_clk`` at the centre
     - key lanes (lane 0 in the west half, lane 1 in the east half),
       ``core_clk``, ``scan_en``, ``test_mode`` and the eight scan chains'
       ``scan_in`` and ``scan_out`` at the centre
   * - north
     - result lanes above their slice
     - results of lane 0 at the west end and lane 1 at the east end,
       ``upd_``, ``seed_value`` and ``core_srst_n`` between them
   * - west
     - configuration stream, resets, test ports
     -
   * - east
     -
     -

Routing layers
~~~~~~~~~~~~~~

The slice routes signals on M1 to M6 and the top on M1 to M7. M8 and M9 carry
power only. Pins are on M4 and M5.

Power grid and IR drop
----------------------

The supply is one VDD and VSS pair, fed from a bump array at 50 um pitch over
the whole outline, VDD and VSS alternating in a checkerboard. The 853.038 x
399.87 um outline holds 17 x 8 bumps.

The slice has rails on M1 and M2, straps on M5 and M6, and its supply pins on
M6. Its worst drop lay in the bank-pair channels, whose rows reached one M5
strap per net 3 to 4 um away (run slice-12), and a fixed M5 pattern at 2.7 um
took so many tracks that the slice no longer routed (run slice-09). The M5
straps therefore follow the logic. A VDD and VSS pair is placed at both row
ends of every column and channel, with more pairs between them at most
5.4 um apart. Over each macro's width the same pairs feed the rows of the south
strip, and over the macro itself its own grid of M5 straps at 5.4 um joins the
SRAM's M4 supply pins. The M6 straps run at 5.4 um over the whole slice.

The top has straps on M5 and M6 for its own rows, and on M7, M8 and M9, which
carry power only above M7. M8 and M9 straps are 1.8 um wide, VDD and VSS in
turn about every 3 um, so every bump's pad lies over straps of its own net.
The kit allows M9 straps of at most 2 um (rule M9.W.5), which the 5.6 um pairs
under each bump column broke (run top-21). Over the slices the M7 straps run
at twice the top's density (5.4 um) to reach the slices' M6 pins, and the
locators' M4 pins are reached from the M5 straps that cross them.

The static IR drop must be at most 3% per rail at 1.25 times peak power.
Static drop scales with current, so that is 3 / 1.25 = 2.4% at peak. The
drops of the two levels add, and the budget is shared as follows.

.. list-table::
   :header-rows: 1

   * - level
     - share at peak
     - judged at
   * - slice
     - 1.0%
     - every slice node, fed at its M6 supply pins
   * - top
     - 1.4%
     - every top node, the slices' supply pins included, fed at the bumps,
       each as the strap points under its pad

The first split and the first full pass gave these drops.

.. list-table::
   :header-rows: 1

   * - level
     - first share at peak
     - first full pass, VDD
     - first full pass, VSS
   * - slice
     - 0.3%
     - 1.23%
     - 1.52%
   * - top, at its own cells
     - 2.1%
     - 2.55%
     - 2.88%

The split was then moved toward the slice, whose straps cost signal tracks
in a congested block, while the top's M8 and M9 carry power only and can be
made denser at no cost. With the column strap pairs the slice drops 0.52% on
either rail (sign-off's ir check on slice-14).

The sign-off command draws each slice's current at one node of the top's
grid, as one instance power set with ``psm::set_inst_power``. That power was
0.181 W for each of ``u_slice0`` to ``u_slice3`` in run top-21 and 0.1787 W
in run top-27. The command's top figure at a slice is therefore the drop of
a whole slice's current through the grid around one point, and it is listed
with a reason starting 'tool:'. The top's share at
the slices' pins is judged by the project's own check, ``make ir-top``, which
spreads each slice's current over its supply pins as the slice's own run
draws it (``scripts/ir_top/README.rst``).

Peak power comes from the sustained run (``+test=workload``), in which all
eight lanes take random keys every cycle while the engine inserts and deletes
back to back. Each table SRAM is counted at no less than 4 mW and each
locator at no less than 2 mW at peak. The SRAM views are typical only, so
every figure that rests on them (macro power, IR drop and the SRAM timing
margin) is an estimate.

Timing budgets
--------------

Both levels are timed at the slow corner for setup and at the fast corner for
hold, with extracted parasitics and propagated clocks.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - setup uncertainty, ``core_clk``
     - 22 ps
   * - setup uncertainty, ``cfg_clk``
     - 60 ps
   * - hold uncertainty, both clocks
     - 8 ps
   * - on-chip variation, cells and nets
     - 5% early and late
   * - on-chip variation, SRAM macros (typical view only)
     - 10% early and late

Top ports
~~~~~~~~~

Port budgets count from the mean clock arrival at the block's registers.
Every input is driven by a ``BUFx2_ASAP7_75t_L`` and every output drives 4 fF.

.. list-table::
   :header-rows: 1

   * - ports
     - input delay
     - output delay
   * - ``key_valid``, ``key_flow``, ``key_tag``, ``key_ready``
     - 300 ps
     - 300 ps
   * - ``res_valid``, ``res_hit``, ``res_flow_id``, ``res_tag``
     -
     - 330 ps
   * - ``cfg_in_*``, ``cfg_out_*``
     - 0.8 ns
     - 0.8 ns

A key therefore has 740.7 - 22 - 300 = 418.7 ps from the top's port to the
slice's e0 register, including setup.

Slice ports
~~~~~~~~~~~

Every path between the top and a slice is registered on both sides, or goes
straight from a top port to a slice register. The slice's budgets are the
top's budgets plus the top's own wire and buffers on the way. They are set in
``constraints/fle_slice.ports.sdc``.

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - slice ports
     - budget
     - derivation
   * - ``key_*`` in, ``key_ready`` out
     - 330 ps
     - the top's 300 ps plus 30 ps for its port buffer and about 9 um of wire
       across the south strip
   * - ``res_*`` out
     - 450 ps
     - the top's result register between the slice and the north edge, which
       leaves the top 268.7 ps for its wire
   * - ``upd_*``, ``seed_value``, ``core_srst_n`` in, ``upd_*`` out
     - 450 ps
     - the top's register beside the slice and its wire, which leaves the
       slice 740.7 - 22 - 450 = 268.7 ps to its first or from its last
       register
   * - ``scan_in``, ``scan_out``
     - 300 ps
     - chains 0 to 31 run from the top's ports straight through the slices,
       so the top keeps 200 ps at its own ports and leaves 100 ps for its
       wires
   * - ``scan_en``, ``test_mode``
     - 0
     - both change only between shift and capture, many cycles ahead, and
       sign-off holds them by case analysis in both modes

The first allowance on the results, 50 ps (380 ps at the slice), was set for
turned locators and a 65 um north strip, with the slice driving the top's
ports directly. With upright locators the results cross about 200 um to the
north edge, and on the first top clock tree 176 of 229 failing endpoints were
result ports, up to 85 ps short (run top-10). The top now registers the
results (e8) between each slice and the north edge, and the slice delivers
them by 450 ps, which its result registers next to the pins meet.

The slice's timing views are written without the port drivers, because the
timing model would otherwise count the driver into every arc. Flat timing
across both levels is checked by the project's own script on the routed
netlists and parasitics.

Clock plan
~~~~~~~~~~

Every port budget counts from the mean clock arrival at the registers of its
own level, so the two levels meet at a boundary only if the slice's registers
are clocked at the top's mean. The plan is:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - value
   * - slice tree
     - built by the slice's own clock tree with a skew bound of 60 ps. The
       mean arrival at the slice's registers is 322.1 ps after its clock pin
       at SS (slice-16), and its timing view gives a clock tree path of 277
       to 354 ps.
   * - slice leaf gates
     - the key registers hang on eight gates of 40 bits and a ninth for the
       tag, and the table agent's request registers on one gate for the
       command and one for each bank's write data, so that each gate sits
       near its registers, at about 280 ps rather than 186 ps
       (runs/slice-16.rst). ``key_ready`` is launched from the free clock.
   * - slice clock pins in the top
     - after the top's tree is built, buffers (``BUFx2_ASAP7_75t_L``, about
       17 ps each) are added at each slice's clock pin until the pin's
       arrival plus 322.1 ps is within 8 ps of the mean arrival at the top's
       own registers. This is done at the clock tree stage on placement
       estimates and again at the global route on its estimates, which put
       the top's mean about 50 ps later. In top-25 each pin got 2 or 3
       buffers, for a pin arrival of about 292 ps against a top mean of
       617 ps.
   * - top registers on each interface
     - at the top's mean within the top's skew bound (30 ps at the tree
       builder). The result registers and the engine's bus registers beside
       each slice sit behind gates (see Idle power) or on the free clock.

With both levels at one mean, the budgets of Slice ports hold as derived
there. A key has 300 ps outside the block and 30 ps in the top's port buffer
and wire, and the slice's e0 gates and registers see the clock near the mean.
Before the alignment, the tree builder balanced the slice's pin against its
longest insertion, and the slices' registers came about 90 ps before the
top's mean, which cost the key inputs 35 ps at sign-off (run top-21).

Hold follows from the same rule. Every input budget has a minimum of 0 ps
from the mean, so an input whose register hangs on a gated branch later
than the mean needs hold buffers, as does every path from an early branch to
a late one. The slice carries 4,962 hold buffers after its clock tree, 1,001
after its global route and 1,050 after its routed repair (slice-16). The
worst hold endpoint before repair was a table agent request input
(``u_agent.offset_a[10]``, -41.5 ps in slice-14). Where the buffers are
placed was not counted. The top carries 5,690 after its clock tree and
15,066 after its global route (top-25). These figures are recorded in each
run.

Threshold voltages
~~~~~~~~~~~~~~~~~~

Synthesis and repair may use LVT, RVT and SLVT cells. SLVT must stay at most
35% of the cells of each final netlist, which the project's own script
checks. On the final netlists of top-20 the slice has 14.2% SLVT cells, the
top's own logic 14.9% and the whole design, with four slices, 14.4%
(``make vt-share``).

Test
----

The design has full scan. Scan flip-flops are swapped in after the floorplan
and stitched by location after the first global placement. A chain never
mixes the two clocks and never ends on the first stage of a synchronizer.
``scan_en`` gets its own buffer tree. The chain counts below were traced on
the placed slice (``flow/README.rst``) and the placed top
(``runs/top-05.rst``).

.. list-table::
   :header-rows: 1

   * - chains
     - registers
     - flops on the placed layout
   * - 8 per slice
     - the slice's ``core_clk`` registers, top chains ``8s`` to ``8s+7``
     - 1,099 or 1,100 each
   * - 32 to 34
     - the top's own ``core_clk`` registers
     - 4,827, 4,827 and 4,828 (top-26)
   * - 35
     - the top's ``cfg_clk`` registers
     - 1,550

Every clock gate has its test enable tied to ``scan_en``, so the registers
behind it shift, and the root gate's enable also includes ``test_mode``.

Memory BIST is run by the BIST command (see Memory BIST). The testbench run
``+test=bist`` plants faults (``tb/bench.mk``) in counter banks 0 and 1 of
both copies of slices 1 and 2 and in one locator of slice 2, and expects
BIST_FAIL with exactly those fail bits. It passes on the RTL, and the
README's table names the sign-off runs that ran it on the netlists.

Sizes
-----

.. list-table::
   :header-rows: 1

   * - level
     - estimate
     - planned in the limits file
     - synthesized by the flow at this release
   * - ``fle_slice``
     - 60,000 cells
     - 120,000 cells
     - 48,715 cells
   * - ``fle_top`` own logic
     - 25,000 cells
     - 128,000 cells
     - 63,257 cells

Sign-off allows a synthesized level up to 1.5 times its planned size. The
top's planned size is twice the 64,000 cells that it synthesized to at RTL
freeze, so its 63,257 cells stay well within it. The top came out well
above its estimate, mostly in registers. These are the engine's twenty
working pointer words and resident records, the four-entry command FIFO with
its 320-bit key, and the request and response registers on both sides of
each slice's ``upd_`` ports.

The pipelined engine has not been synthesized. The estimate is about
12,000 more cells at the top, which would bring it to about 77,000. Most of
them are the resident records, the placement compares and the commit
stage's own copy of up to 20 changed words and 17 locator writes (about
2,700 registers). Each slice gains about 3,000 cells for the agent's scan,
riders, CLEAR_SLOT and the 1,024-bit write data of the raise cycle.
