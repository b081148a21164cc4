Irenal-FLE design review
========================

Irenal-FLE looks up 320-bit flow keys on eight lanes in four slices of 2,048
flows each, and an update engine at the top, which runs one command at a
time, inserts and deletes flows through each slice's table agent. The
architecture was reviewed before the RTL by working concrete cases through
it, and a second review followed the first fixes. Each fault found is given
with its fix and the test or run that covers it.

A test is named as a testbench run (``+test=NAME`` of ``tb/fle_tb.sv``), a
reference model test (``make model-tests``, test ``NAME``) or a layout or
sign-off run of a level.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 32 26

   * - #
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - 1
     - Five CRC-32 hashes of one polynomial differ only by a constant XOR of
       their seeds. The four bank indices of every key are then equal up to a
       constant, every counter ties, every flow goes to bank 0, and a rebuild
       with new seeds keeps the same collisions.
     - high
     - Five different CRC-32 polynomials, a seed XOR, then two rounds of
       S-boxes and a bit permutation.
     - model test ``hash``, which compares the hashes with an independent
       Python reference and checks that bank indices are not related by a
       constant and that new seeds change which keys collide. Every
       testbench run compares each RTL lookup with the model.
   * - 2
     - With ties going to the lower bank, a new flow's raised counters mostly
       read 1, so most flows land in bank 0 and its 1,024 slots. A slice
       refuses its first insert far below 2,048 flows.
     - high
     - None is possible under random inserts, because the placement rule,
       tie order and slot count are fixed. The design keeps them unchanged,
       the specification states the measured fill, and the 2,048-flow
       capacity is listed as a miss. The sustained run pairs inserts with
       deletes, which keeps each slice far below the fill limit.
     - model test ``fill``, with a median of 255 flows and a minimum of 87
       over 200 seed sets. Model test ``refusal``, and ``+test=collision``,
       which checks that a refused insert changes nothing
   * - 3
     - The engine runs one operation at a time, so the read of the new flow
       and of every resident has no table write cycle to ride. Each costs a
       lookup slot beyond the one-slot-per-write allowance.
     - high
     - Partly fixed. One agent read returns the counter and pointer words of
       all four banks, so a flow costs one read, not four. The remaining
       reads stay and are case 5 of the second review.
     - ``+test=workload``, figure ``write_stall_excess`` (224)
   * - 4
     - A new flow or a moved resident lands in a word that already holds a
       valid slot with the same offset and fingerprint. The insert succeeds
       and every lookup of the new flow names the other flow.
     - medium
     - The insert is refused with DUPLICATE and nothing is written.
     - ``+test=collision``, with a key that has the same buckets and
       fingerprint as a stored flow and with a pair found by the model on
       bank 0. Model test ``refusal``
   * - 5
     - An idle slice has its root clock gate closed when the core reset is
       asserted. No gated edge reaches the slice, its reset never applies,
       and the first key after reset is accepted on uncleared tables.
     - high
     - The root gate's enable includes the registered reset and every reset
       stage of the slice, and the first reset stage runs on the free clock
       ahead of the gate.
     - ``+test=reset_core``, with a core reset after a long idle and a
       command in the first cycle after the reset
   * - 6
     - The locators are never cleared. From an all-ones start every flow
       index reads as in use and the first insert is refused.
     - high
     - The top clears all eight locators after a core reset (2,048 cycles)
       and a slice's two on CLEAR and BIST. The engine starts no command
       until the clear is done.
     - ``+test=reset_core``, with an insert right after initialization.
       Sign-off gate-level runs from all ones and from random starts
   * - 7
     - A core reset of 1 ns resets only the core half of a clock-crossing
       FIFO, so stale commands replay and stale beats go out. A core reset
       while a response is held on ``cfg_out`` cuts it.
     - medium
     - Minimum reset lengths derived in the specification (16 ``core_clk``
       and 8 ``cfg_clk`` cycles). A reset of either domain flushes both FIFO
       halves through a request and acknowledge. A response is one FIFO
       entry, and the ``cfg_out`` register is reset by ``cfg_rst_n`` only.
     - ``+test=reset_both``, which applies both resets at their minimum
       lengths, each overlapping the other, sweeps the reset start over a
       command crossing and asserts a core reset while a response is held.
       ``+test=reset_cfg``
   * - 8
     - BIST started under traffic. Lanes keep accepting, lookups read march
       data and give false hits, and the tables are left as the march leaves
       them.
     - medium
     - BIST is an initialization. The slice goes not ready, drains, tests,
       and then clears its tables and locators. It erases the slice's flows.
     - ``+test=bist``, which runs BIST on one slice under traffic and checks
       that old flows miss afterwards. A netlist run with a planted SRAM
       fault, which must report BIST_FAIL, does not exist yet.
   * - 9
     - The root gate's enable is taken from the raw ``key_valid``. The gate
       sees the clock a whole tree before the registers that the 300 ps input
       budget counts from, so the enable misses setup at SS.
     - high
     - The e0 registers and the first reset stage sit ahead of the root gate,
       behind leaf gates enabled by the lane's own handshake. The root
       enable comes from registers only.
     - clock gating checks in the slice's layout timing at SS, sign-off
       timing of ``fle_slice``, and the flat timing script. The case is
       still open, because a trial clock tree on the placed slice (run
       slice-04) leaves the root enable 27.7 ps short. The registers that
       drive it sit behind the root gate and lose the tree latency.
   * - 10
     - Bumps given as single source points at the peak current density give
       about 3.7% drop, against a top share of 1.9%.
     - medium
     - The budget of 2.4% at peak is split as 0.3% in the slice and 2.1% at
       the top. Each bump is given as the strap points under its pad, and
       the M8 and M9 straps are widened under the bumps.
     - sign-off IR checks of ``fle_top`` (bump sources) and ``fle_slice``
   * - 11
     - Counted from the request's first beat, an insert with 16 movers takes
       about 64.5 to 72.5 cycles.
     - medium
     - ``insert_cycles`` counts from the INSERT's last beat. Resident reads
       are issued straight from the locator data.
     - ``insert_cycles`` on every testbench run, ``+test=worst_insert``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 32 26

   * - #
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - 1
     - The control plane knows every flow before a rebuild and could choose
       starting counters that steer each flow into a bucket of its own, but
       the design had no command that writes counters. Without one, 2,048 flows
       per slice cannot be stored.
     - high
     - The PRESET command writes one counter word. The specification gives
       the rebuild rule.
     - model test ``preset``, which stores and finds all 2,048 flows in each
       of 20 seed sets. ``+test=seed_clear``, which rebuilds slice 1 to 2,048
       flows and finds each on both lanes. ``+test=collision``, which uses
       PRESET to reach COUNTER_FULL
   * - 2
     - An idle slice has its root gate closed, so it never captures an
       update, seed or BIST request, and the e0 valid bit of its last key
       cannot clear.
     - high
     - The e0 valid bits and the agent's request valid bit are captured on
       the free clock, and the request data behind a leaf gate enabled by
       ``upd_valid`` and ``upd_ready``. A pending request opens the root
       gate.
     - ``+test=seed_clear`` with SEED and CLEAR on a slice, ``+test=bist``,
       and ``+test=reset_core`` with a reset after a long idle
   * - 3
     - After a configuration reset alone, the engine finishes the command it
       had taken and pushes its response into the emptied FIFO, where it is
       taken as the response of the next command.
     - medium
     - A command taken by the engine is marked, and its response is dropped
       if a configuration reset emptied the FIFOs while it ran.
     - ``+test=reset_cfg``, with a configuration reset while each kind of
       command is in the engine
   * - 4
     - The worst legal insert (16 residents, all of which move, 14 table
       write cycles) takes more than 64 cycles.
     - medium
     - Partly handled. The agent returns all four banks' counter and pointer
       words in one read, so each resident costs one read. The case is still
       over 64 cycles and is listed as a miss with its figure.
     - model test ``worst``, and ``+test=worst_insert`` with an
       ``insert_cycles`` of 133
   * - 5
     - Each engine read costs lane ``2s`` one lookup slot outside any table
       write cycle.
     - medium
     - Open. The engine runs one command at a time, so its reads have no
       write cycle to ride. The design counts them as excess, and the miss
       is listed with its figure.
     - ``+test=workload``, figure ``write_stall_excess`` (224)

Review of the outline and the IR split
--------------------------------------

After the first full pass, the re-derived outline and the moved IR split
were reviewed against the requirements, the plan and the measured figures.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 32 26

   * - #
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - 1
     - The new 1.4% top share was argued from the top's own cells (2.55%,
       2.88%), but the sign-off judges the top at each slice's supply node
       (6.7%). A top judged only away from the slices leaves the grid over
       them in neither share: 1.0% in the slice plus 2.0% at its pins passes
       both and gives 3.75% at 1.25 times peak.
     - high
     - The top's share applies at every top node, the slices' pins
       included. The sign-off draws a slice's current at one node, so the
       top's figure there is listed with a 'tool:' reason, and the drop at
       the slices' pins with the current spread needs the project's own
       check, which is not written yet (listed).
     - the sign-off's ir check of the top, read in run top-21. The project's
       own check is open
   * - 2
     - The slice's worst drop lies in the bank-pair channels, 3 to 4 um from
       the one M5 strap per net in each, so no split makes the measured
       1.52% + 2.88% (4.4% at peak) fit, and a full-height slice keeps these
       channels and adds more like them.
     - high
     - M5 strap pairs at both row ends of every channel and column, with
       more between them at most 5.4 um apart. The slice drops 0.52% on
       either rail.
     - the sign-off's ir check of slice-14, and runs slice-18 and slice-19
   * - 3
     - An area goal holds no shape: the frozen 1.91 to 1 die and a square
       both pass it.
     - medium
     - The floorplan check holds the width-to-height ratio (at least 2.13)
       and the slice height (193.86 um), and fails on the wrong outline in
       ``tests/cases/floorplan``.
     - ``make check-floorplan`` in CI, with its wrong case
   * - 4
     - With a 39,500 um2 slice goal, a slice at its bound gives a 357,083 um2
       top, which failed the 357,000 um2 top goal, and the plan's own
       933 x 383 um was over it too.
     - medium
     - Slice goal 39,450 um2, top goal 358,000 um2. The adopted outline is
       39,414 um2 and 341,104 um2.
     - sign-off goals of both levels
   * - 5
     - The columns of a full-height slice have room for about 480 of its 695
       south-edge pins.
     - low
     - The key pins stay spread along the south edge. The full-height slice
       was laid out so (run slice-13) but not adopted, and the adopted slice
       has a south strip under its macro rows, which takes the key pins as
       before.
     - runs slice-13, slice-14

Review of the pipelined update engine plan
------------------------------------------

The pipelined update engine planned in Irenal-FLE specification, Update
engine, has no RTL yet, so every test named in this table is planned and does
not exist yet. Edges are counted from edge 0 of the insert in question, as in
Irenal-FLE specification, Insert timing.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 32 26

   * - #
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - 1
     - The worst insert's count left out two serial steps. The engine needs
       three registers after ``agent_*_q`` for a resident (raised counters,
       new bank and word, working-copy alias), not one, and the command
       FIFO's write pointer clears the second synchronizer flop at edge 3
       when the ``cfg_clk`` edge falls late in the core period. The worst
       insert takes 65 cycles with every listed timing step met.
     - high
     - The count takes the late phase and two resident stages: raised
       counters one edge after ``agent_*_q``, then the new bank and the
       alias search in one cycle, with the shared buckets marked when the
       locator entry arrives. RAISE shares its cycle with the first pointer
       words. The worst insert takes 63 cycles, and all four timing steps
       are requirements.
     - a planned ``+test=worst_insert`` that sweeps the last beat over about
       16 phases of the core period and prints ``insert_cycles`` per phase,
       and planned synthesis timing of the engine's resident stage before its
       RTL
   * - 2
     - Lanes that wake up push a READ_NEW planned as a bubble two cycles
       back, and the worst insert with it, so the worst insert does not stay
       within 64 with only one timing step met. The agent and workload
       tables disagreed on whether resident reads are stolen.
     - medium, or high together with case 1
     - A read is never moved after it is taken. A read that cannot ride is
       stolen at once, and bubbles are not used. Resident reads are always
       stolen, since a scanning slice has no write cycle to ride.
     - a planned ``+test=worst_insert`` with both lanes idle for at least 8
       cycles and traffic starting 3 edges before READ_NEW's SRAM cycle
   * - 3
     - A CLEAR_SLOT read moved from its bubble to ``A+7`` is too late for
       its write at ``A+8``. With the write moved later, a READ_NEW to the
       same word reads it before the clear, and that insert writes the
       deleted flow back.
     - medium
     - A CLEAR_SLOT read that cannot ride is stolen at once on lane
       ``2s+1``, so its SRAM cycle is at or before ``A+5`` and never moves.
       The write stays at ``A+8``.
     - a planned test with a delete on idle lanes and traffic from ``A+2``,
       then an INSERT into the same pointer word, checked against the model
   * - 4
     - Commands on different slices collide on the buses that all slices or
       pairs share: an INDEX_IN_USE read and a resident entry on ``rdata_q``
       at one edge, a NEW and a RESIDENT on ``agent_*_q``, a locator write
       to one pair that turns a read of another pair into a write of stale
       data, and a READ_NEW on ``req_*_q`` that splits a commit.
     - high
     - One slice scans at a time. The next READ_NEW waits for the running
       NEW and goes no earlier than ``8 + R`` cycles after the running
       READ_NEW, and front-end locator reads keep out of the scan's entries
       on ``rdata_q``. The commit has priority on ``req_*_q`` and runs back
       to back. Each pair has its own write enable and read select. The 63
       cycles hold for an insert that finds no scan running. A second worst
       insert counted from its own last beat takes 71 cycles on another
       slice and 101 on the same slice, which miss the limit.
     - a planned test with worst inserts on slices 0 and 1 back to back, a
       QUERY on slice 2 between them and a locator write in progress,
       checked against the model with ``insert_cycles`` of each, and the
       same on one slice
   * - 5
     - The overlap rules looked only at the previous command, but the engine
       holds three. A DELETE of a mover behind a NOP and an insert in commit
       reads the mover's old locator entry, clears nothing and answers OK,
       and the flow is still found. A QUERY of it returns the old bank.
     - high
     - Front-end outcomes are corrected by the pending locator writes of
       every earlier command, and the latest write of a flow index wins. A
       count per slice of the table requests and locator writes that
       earlier commands have still to send holds READ_NEW and CLEAR_SLOT.
       The rules are worded for every earlier command.
     - a planned test of an INSERT with 16 movers, a NOP and a DELETE of a
       mover, then a lookup of the mover's key, which must miss. The same
       with QUERY in place of the DELETE
   * - 6
     - The expected excess of 64 came from the plan's own rule that a write
       cycle writes counter or pointer words but not both. The counter and
       pointer macros are separate, so an excess of 0 is reachable.
     - medium
     - A raise cycle writes the raised counters and the first pointer words
       together, through a 1,024-bit write-data stage with separate counter
       and pointer addresses in the agent. A stored insert uses one write
       cycle fewer than the model counts. Reads are stolen on both lanes, and
       ``write_stall_excess`` is counted per lane with a floor of 0. The
       expected excess is 0.
     - a planned ``+test=workload`` with ``write_stall_excess`` of each
       lane, and a planned ``+test=worst_insert`` that expects 13 write
       cycles
   * - 7
     - A command behind CLEAR or BIST enters the engine too early. An INSERT
       on another slice ORs its locator read into the march reads (false
       BIST_FAIL, wrong in-use bit), and an INSERT on the cleared slice reads
       a partly cleared locator.
     - medium
     - CLEAR and BIST hold the front end from their start until their
       response.
     - a planned ``+test=bist`` with an INSERT to another slice queued
       directly behind, and a planned CLEAR followed by INSERT on the same
       slice
   * - 8
     - An INSERT right after a SEED of its slice can load the seed select
       before ``seed_q`` is written and hash with the old seeds, and the
       flow is never found.
     - medium
     - The command after a SEED starts one cycle after ``seed_q`` is
       written. The SEED's payload is not bypassed into the seed select,
       because the wait costs one cycle after a SEED only.
     - a planned test of SEED then INSERT on one slice back to back, then
       lookups of the key
   * - 9
     - A configuration reset with three commands held marks only one for
       discard. The responses of the others land in the emptied response
       FIFO and are taken as answers to new commands.
     - low
     - Each held command carries its own discard mark. All three run to
       their end and their responses are dropped, as the reset table states.
     - a planned ``+test=reset_cfg`` with an insert in commit, an insert in
       scan and a delete in the front end
   * - 10
     - Irenal-FLE interface still describes the old engine, with
       ``upd_op[2:0]`` including READ and READ_STAGE, ``key_ready`` low for
       engine reads on lane ``2s`` only, and one command at a time in the
       engine.
     - low
     - None in the interface for now. It describes the RTL at freeze, from
       which the testbench and the model are written, so rows of planned
       behaviour there would mislead. The plan states that its slice port
       tables, ``key_ready`` rules and rows on where requests meet change
       together with the engine's RTL.
     - every testbench run on the new engine's RTL once it exists, with the
       model and testbench following the updated interface
