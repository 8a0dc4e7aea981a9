Giewont-HLU design review
=========================

The plan of Giewont-HLU was reviewed before design work, against the
requirements and the plan alone, and the design as built was reviewed again
against the RTL. Each finding was worked as a concrete case, and kept only
where it failed. *Giewont-HLU design plan* carries every fix below.

The coverage column names the run that shows the case is handled:
``hlu_slice_tb`` and ``hlu_top_tb`` with their ``+test=`` plusargs, ``make
model`` for the Murphi models of the messages (``hlu_messages.m``) and of the
slice pipeline (``hlu_pipeline.m``, also run with write-path registers added as
``hlu_pipeline_delay``), the slice placement run with the project's floorplan
and scan check, ``signoff``, and the runs recorded in *Giewont-HLU runs*,
by their names there.

Findings on the first plan
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - The plan held a write whose region a pending load covered. Because
       ``core_wr_ready`` is a register, such a write is accepted before the
       hold can act and marks the open phase. The load then waits for two
       swaps, the second swap waits for that write, and the write waits for
       the load's last read. A cycle model deadlocked in two of three
       alignments.
     - high
     - Writes are never held for a load. A load returns every write accepted
       before or with it, and the order of writes between the load and its
       last beat is free, pixel by pixel.
     - ``make model`` (pipeline model with the port register);
       ``hlu_slice_tb +test=ordering``, writes into the window of a queued
       and of an active load
   * - 2
     - With that hold, ``core_wr_ready`` depended on ``core_halo_ready``. A
       core that frees halo space only when a wave retires keeps its ready low
       while its writes wait for the next load's reads, and neither moves.
     - medium
     - Removed with finding 1.
     - ``hlu_slice_tb +test=ordering``, ``core_halo_ready`` held low while
       writes continue
   * - 3
     - MBIST took the banks from traffic in flight. With a window half sent
       and a write in the write path at launch, the resumed beats return the
       March background, a dropped write leaves its phase count at 1 for
       good, and a write that lands makes a good macro fail.
     - high
     - On launch the ports stop, the controller waits until every slice is
       idle and only then takes the banks. The trackers are cleared at the
       end, and the tile is undefined.
     - ``hlu_slice_tb +test=mbist``; ``hlu_top_tb +test=mbist_traffic``
   * - 4
     - A write with an all-zero mask marked the open phase but wrote no bank,
       so it never landed. Its phase count stayed above zero, and every later
       load over a marked region waited for ever.
     - medium
     - Every accepted write lands when it passes the bank stage, whatever its
       mask.
     - ``hlu_slice_tb +test=ordering``, a zero-mask write followed by a load
       over its region
   * - 5
     - With ``LOOKAHEAD`` above 8 a clamped window overfilled the lanes. At
       wave (0,0) with ``LOOKAHEAD`` 9, window indices 0, 1, 10 and 11 share
       pixel (0,0), and nine requests issued into a beat of eight lanes.
     - medium
     - A beat holds at most eight requests, shared ones included, and one
       read feeds up to four lanes. Every position still takes 9 beats for
       ``LOOKAHEAD`` 7 to 16.
     - ``hlu_slice_tb +test=positions`` at the chosen ``LOOKAHEAD`` of 11
   * - 6
     - The ordering rule was stated at the slice port only. One write at
       ``core7_wr_*`` was or was not returned for a wave depending on how
       many waves waited ahead of it on the spine.
     - medium
     - The rule is also stated at the top ports, counted from the wave
       packet's acceptance on ``disp_req_*``, with the order free up to the
       window's last beat.
     - ``hlu_top_tb +test=ordering``, at both bounds with queued waves
   * - 7
     - The latency count left out the SRAM's own edge. Bank input register,
       SRAM edge and read-data register are three edges, so the seven planned
       stages took 8 cycles, with no margin left.
     - medium
     - The crossbar sits between the read-data and output registers with no
       register of its own, which gives 7 edges with the SRAM's included.
     - ``hlu_slice_tb +test=workload``, figure ``halo_latency_cycles``,
       7 measured
   * - 8
     - The top's IR share did not close at a 40 um bump pitch. At about
       3.3 W/mm² in a slice (2.4 W/mm² from the SRAMs alone), staggered bumps
       at 40 um gave about 3.5% with pad-area feeds, against 3% in all.
     - high
     - Bumps on a 25 um grid, fed over their pad area on M9. The limit is
       shared out as 0.8% in the slice and 2.2% at the top, and the top's
       drop is run early on a placed top.
     - ``signoff`` ir for ``hlu_slice`` and ``hlu_top``; early IR run of the
       placed top in top-place-2, top-route-2 (commit bd9c5d0), where ``make
       top-ir-early`` read 1.370% on VDD and 1.341% on VSS against the top's
       2.2% *(estimate)*
   * - 9
     - Utilization left out the macros. A 96 x 106 um slice at 56% of the
       area beside the banks reads 68.5% on the placer's scale, 73% to 84%
       after growth, with 1.6 um left under the banks.
     - high
     - Utilization counts cells, taps and macros over the core, at 56%. The
       trial floorplans at ``LOOKAHEAD`` 11 give a slice of 123.3 x 116.1 um
       and a top of 1,031.6 x 138.2 um, revisited at RTL freeze.
     - floorplan check on the slice placement run
   * - 10
     - The early SRAM clock was set at the slow corner. 60 ps of clock
       buffers at SS is about 31 ps at FF, where the SRAM's 55 ps derated hold
       leaves about 0 ps of slack.
     - medium
     - The offset is set at the fast corner, about 40 ps there. The area plan
       keeps one hold buffer for each SRAM input.
     - ``signoff`` timing, hold at the fast corner of ``hlu_slice``; flat
       timing across the levels, with no violation in ``func``, ``mbist`` or
       ``shift`` at either corner in flat-7 (commit f7b00c7, hold +0.3 ps at
       the fast corner) and in release 1.0's ``make signoff`` (commit c28ab02,
       hold +3.4 ps at the fast corner)

Findings on the specification
-----------------------------

A second pass over the specification, with the same method, found these.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - no.
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - 11
     - The plan said that any eight consecutive requests of an interior
       window hit eight different banks. Requests 16 to 23 contain (r0,c8)
       and (r2,c0), both in bank 7, and so does every group of eight that
       starts at request 13 to 19 or 33 to 39, across a row-pair boundary.
     - low
     - The claim now holds within a row pair only. No other change: with
       ``LOOKAHEAD`` 8 the scheduler reaches past the repeat, and an
       interior window still takes 9 beats, as every position does from 7
       up. Below 7 it takes 11 to 15.
     - ``hlu_slice_tb +test=positions``
   * - 12
     - The top cannot close its ports in the cycle in which ``rst_n`` is
       first low. ``rst_n`` arrives 500 ps into the cycle and a core-link
       output must leave 364 ps before its end, 18 ps after the 27 ps
       uncertainty, for a path across a 925 um strip. *Giewont-HLU
       interface*, section Reset, asks that no port accept a transfer while
       ``rst_n`` is low.
     - medium
     - The top's ports close through the reset pipeline: the dispatch port
       within 2 edges, the core link of slice N within N + 3, as the
       interface's Reset section now states. What they take in that time is
       cleared. The slice gates its handshakes with its own pin.
     - ``hlu_top_tb +test=reset``
   * - 13
     - The skid buffer had no size. When the core drops
       ``core_halo_ready`` at edge t, the beats issued at t-4 to t-1 are
       already past the scheduler, and the SRAM read of the one in the bank
       input register cannot be stopped. A skid of one beat loses three.
     - high
     - As built, the scheduler issues only while the skid buffer is empty,
       and the SRAM and read-data stages hold two cycles after it first takes
       a beat, the last reads waiting on the SRAM outputs. At most 3 beats
       reach the skid buffer, which has 3 entries. Full throughput is kept
       while the core is ready.
     - ``hlu_slice_tb +test=backpressure``, ready held low and pulsed during
       back-to-back windows
   * - 14
     - The 4-beat skid buffer is 2,308 flops and brings the slice to about
       5,800, against 6,400 that 16 chains of 400 can hold. At 56%, the
       other 20,200 of 26,000 cells must then average 0.086 um², near the
       small end of the library.
     - medium
     - The plan counts flops by unit and keeps the smallest skid that works.
       As built the slice has 5,541 flops at ``LOOKAHEAD`` 11, 346 or 347 a
       chain, and the trial floorplan sets the outline from the mapped
       netlist.
     - floorplan and scan check on the slice placement run; ``signoff``
       size for ``hlu_slice``
   * - 15
     - A launch with waves still queued at the top. If hold reached the
       slices at once, they would stop taking waves, and the queued waves,
       accepted before the launch, would be delivered after the test and
       read an undefined tile.
     - high
     - The controller stops the distributor and waits until every credit
       has returned before it raises hold. The worst case, 18 waves queued
       for slice 7 with writes competing, ends at about 2,000 cycles. At
       commit 5201230 the top bench's runs launched mid-traffic took 1,884
       and 1,897 cycles (``+test=mbist_traffic``) and 2,136 with eight waves
       queued for core 0 (``+test=mbist_review``), within the 6,000 allowed.
     - ``hlu_top_tb +test=mbist_traffic``, launched behind queued waves with
       writes offered
   * - 16
     - The top's 15,000 cells include a port buffer for each of the 8,864
       core-link ports, which leaves about 6,100 for its logic. Queues of 19
       entries for every slice would take 1,976 flops of that alone.
     - low
     - Each queue is as deep as its own round trip, 2N+4 entries, 88 in all
       (1,144 flops). The top's own logic maps to 6,444 cells, 15,308 with
       the port buffers.
     - ``signoff`` size for ``hlu_top``
   * - 17
     - The SRAM hold margin at the fast corner is thin. With the collar
       register's 27 ps clock-to-output, the 55 ps derated hold and 8 ps of
       uncertainty need a 36 ps early clock, so the 40 ps planned leaves
       about 4 ps before the derate on the two clock branches.
     - medium
     - The offset is a lower bound at FF, with one hold buffer per SRAM
       input kept in the area plan for the inputs that fall short.
     - ``signoff`` timing, hold at the fast corner of ``hlu_slice``
   * - 18
     - A write and a load accepted at the same edge enter on opposite edges
       of the slice. If closure added a register on the write side only, the
       write would mark the open map a cycle after the load's check, and the
       load would return the old pixel, against the rule that it returns
       that write.
     - medium
     - Both ports register their transfer once. The load is checked in the
       next cycle against the tracker and against the write still unmarked
       in the write port register, which makes the same-edge write older. A
       register added in front of either port register is added on the other
       side too.
     - ``make model`` (pipeline model); ``hlu_slice_tb +test=ordering``,
       write and load at the same edge
   * - 19
     - ``core_wr_ready`` is a register and the write port register is the
       only write buffer. If ready is high for an edge at which the load is
       owed a bank, the waiting write stays, and the new write accepted at
       that edge overwrites it.
     - medium
     - ``core_wr_ready`` is computed a cycle ahead and is low for an edge at
       which a write will still wait in the port register because the read
       has the turn. A write waits there at most one cycle.
     - ``hlu_slice_tb +test=contention``
   * - 20
     - The slice gates its core-link handshakes with its ``rst_n`` pin, so a
       path runs from the south edge to the north edge. Given the 500 ps of the
       top's other ports, it has 909 - 27 - 500 - 404 = -22 ps.
     - low
     - The top drives ``rst_n`` from the spine register of the slice's
       position, so the slice's spine ports, ``rst_n`` included, get 40% of
       the period outside. That leaves 518 ps for 116 um of wire and a gate.
     - ``signoff`` timing of ``hlu_slice``; flat timing across the levels,
       with no violation in ``func``, ``mbist`` or ``shift`` at either corner
       in flat-7 (commit f7b00c7) and in release 1.0's ``make signoff``
       (commit c28ab02)

Findings on the design as built
-------------------------------

The RTL departs from the plan in the skid buffer, the write path and the reset
pipeline, so it was reviewed again with the same method.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - no.
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - 21
     - The dirty-region tracker never changes a returned value at the depths
       as built. A write lands at most 4 edges after acceptance (3 if not
       held), and a load's first SRAM read is sampled 4 edges after its
       acceptance at the earliest. A same-edge write that is held takes its
       banks in the cycle the load could first issue, so those reads wait. A
       load over region 9 accepted one edge after a write into it has its
       first read moved from edge 105 to 107, with the write landed at 103
       either way. A fault in the tracker that let a load through early would
       therefore show in no returned value.
     - low
     - No change. The tracker is kept because the requirements name it and
       because it keeps the ordering rule if closure adds a register to the
       long write path from the north-edge port registers to the banks. Its
       holds are seen only as load delay. Such a register makes four writes
       in flight possible, and the phase counts then need 3 bits.
     - ``make model`` (``hlu_pipeline`` and ``hlu_pipeline_delay``);
       ``hlu_slice_tb +test=ordering``, seeds 1 and 2
   * - 22
     - Under back-pressure the last read of a bank waits on the SRAM outputs
       while writes keep landing in that bank. The core drops
       ``core_halo_ready`` at edge s, the beat issued in the cycle before s
       is read at s+2 and stays on the outputs for as long as ready is low.
       A macro that drove its outputs on a write would hand that beat the
       written word.
     - medium
     - None in the RTL. The behaviour rests on the SRAM model, which keeps its
       outputs through writes and idle cycles. The kit's macro is an empty
       stub, so the plan marks it as an estimate. A real macro's datasheet
       must confirm it, or the read-data register must take the beat.
     - ``hlu_slice_tb +test=backpressure``, writes accepted while ready is
       low, on the SRAM model only
   * - 23
     - The reset runs east at one spine stage a cycle and the credits, idle
       flags and results run west at one stage a cycle. With ``rst_n`` low
       for one cycle, a credit that leaves slice 4's stage at the edge before
       that stage's reset reaches stage 3 just after stage 3 has left reset,
       and the distributor, already reset to a full count, counts one credit
       more than queue 4 holds.
     - low
     - The top's minimum is 2 cycles, the registers per position on the reset
       chain plus those on the return path. The specification's 32 cycles
       cover it with room for closure.
     - ``hlu_top_tb +test=reset``, at the specification's minimum
   * - 24
     - The drain before the MBIST readback has no test at its bound. The
       first request may leave no earlier than 5 cycles after the last
       operation, which takes 4 cycles in the drain state, and the controller
       uses 9. With 3, the last compare of macro 0, the first macro read back,
       reaches its result after the select, so a fault at word 127 that fails
       three reads is reported as two. The bench's planned faults never fail
       the last operation of macro 0, so that short drain passes every top
       bench run.
     - low
     - No change to the RTL. The MBIST run needs a fault that fails the last
       operation of the first macro read back.
     - ``hlu_top_tb +test=mbist``: fault plan 2 adds a stuck-at-1 bit at
       word 127 of macro 0, which must report address 127 and 5 failing
       reads. ``make bench-altered`` rejects the copy with a 3-cycle drain
       (count 4); a 4-cycle drain passes.
   * - 25
     - The interface promised that two window indices naming one clamped
       pixel carry the same value. The look-ahead and the eight-lane cap can
       put them into different beats: at wave (3,0) indices 28 and 29 both
       name pixel (31,1), were read two cycles apart, and a write accepted
       after the load landed between the reads.
     - low
     - The interface now treats each window index as its own return under
       the ordering rule. Without a write racing the load the copies are
       equal, which the bench still checks. Grouping the copies into one
       read would need a merged request format in the pixel queue, for a case
       that only a racing write exposes.
     - ``hlu_slice_tb +test=contention``, clamped copies compared wherever no
       write raced the load
   * - 26
     - The plan balances the top's leaves to the slice view's insertion delay,
       but says nothing of how that holds across corners. The slices' clock
       trunks are mostly wire and the top's tree mostly buffers, so a balance
       set at the fast corner leaves the slices' registers about 74 ps ahead
       of the top's at the slow one (flat timing). ``core_halo_ready`` has a
       220 ps path inside the slice and then misses setup at the top by up
       to 130 ps at every slice.
     - high
     - The top's tree is now built by region, and each slice is clocked from
       the tree net beside it through a short chain of the same buffers as the
       regions' chains, so both scale alike: every slice is within 18 ps of its
       target at both corners (top-cts-2), and the top's registers span 42 ps
       at the fast corner instead of 230. ``core_halo_ready`` still misses,
       because its 480 ps path inside the slice leaves nothing for the top's
       port buffer and the clock variation between the levels. The slice's own
       run shows why: the path ends at the output register's single clock
       gate, which the tree clocked some 200 ps ahead of the port registers to
       balance the 568 flops behind it. The output register now has a gate for
       each lane and one for the tag, and the skid entries' gates no longer
       depend on ``core_halo_ready`` (row 33).
     - ``signoff run signoff/hlu_top.toml`` slack on the routed top with the
       rebuilt slice: ``core_halo_ready`` meets, setup +14.7 ps and hold
       +1.1 ps in every mode (top-signoff-3); ``make flat`` on it meets hold in
       every mode and misses setup by 5.7 ps only on the scan inputs in
       ``func`` and ``mbist``

Findings of the second review of the plan
-----------------------------------------

A second review read the plan and the requirements again, for MBIST launch and
reset. Each case was turned into a directed run of the top bench and run on the
design as it stood.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 27
     - The plan lets the slices drop ``wave_ready`` at launch and counts only
       the windows a slice has accepted as outstanding. Waves still in the
       queue at the slice end of the spine would then wait through the test
       and come back with March data, although they were accepted before the
       launch packet.
     - high
     - Already handled: the controller raises hold only once every credit is
       home, so every queue is empty and every wave is in its slice. The run
       passed on the design as it stood.
     - ``hlu_top_tb +test=mbist_review``, queued case: seven windows of core 0
       queued behind a halo ready held low return the tile as written
   * - 28
     - The plan promises that ``core_wr_ready`` never depends on
       ``core_halo_ready``, so a core may take halo beats only after its write
       is accepted. The hold closed the write port with windows still open,
       so such a core, its slice and the MBIST controller waited on each other
       for ever.
     - high
     - Fixed. Each spine stage counts the windows its slice has taken and not
       finished at the core port, and the controller raises hold only once
       every slice has delivered them all, with the write ports still open.
       The interface states the three steps, and the slice's hold rule.
     - ``hlu_top_tb +test=mbist_review``, dependent-core case; it hung on the
       design before the fix
   * - 29
     - A quiet slice far down the spine could report idle before it has seen
       the launch, while a wave accepted just before the launch is still on
       the spine; the March would then meet that wave's bank reads.
     - high
     - Already handled: a slice's idle needs the hold sampled at its own port,
       the controller waits for all credits before it raises hold, and it
       ignores idle for 24 cycles after, longer than the flags' round trip.
       The run passed on the design as it stood.
     - ``hlu_top_tb +test=mbist_review``, quiet-launch case: a wave for core 7
       and the launch on consecutive edges, with a write just before
   * - 30
     - With ``rst_n`` at the middle of the south edge, slices 3 and 4 could
       enter reset cycles before the decoder at the west end and a wave for
       them be taken and lost.
     - medium
     - The case does not hold here: the reset chain starts at the west end, so
       the decoder enters reset before any slice. Working the case through
       the decoder showed one edge at which the dispatch port could take a
       packet into a buffer that was clearing. The decoder's logic now takes
       its reset a cycle after its ports close. The assertion
       ``packet_outside_reset`` in the decoder fails at that edge on the
       design before the fix.
     - ``hlu_top_tb +test=reset_order`` and ``+test=reset``, with the
       assertion

Findings of the review of the closure changes
---------------------------------------------

The changes made after the first full pass, for the port timing that the top's
global route and sign-off showed, were reviewed against the requirements, the
plan and the RTL. The reviewed cases that held are listed after the table.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 31
     - ``disp_req_valid`` and ``disp_req_data`` reached the ready register
       through the buffer's next valid bits and the head's retire, and flops
       one gate from the port needed about 50 ps of hold delay at the fast
       corner. Global route after repair left hold at -46.9 ps on
       ``disp_req_ready`` with setup out of room (top-cts-2).
     - high
     - The request buffer was given three entries (commit 3938df4). Ready
       was decided from the count at the start of the cycle and this cycle's
       accept, without the retire, and the port's inputs entered only its
       last gates. With the same tree, global route after repair met hold at
       every input (+2.8 ps, fast corner). This ready rule applies to the
       design before commit 5201230, which registers the request at the port
       and decides ready as given in row 37.
     - ``hlu_top_tb``, every run at commit 3938df4; top-eval-1 at global
       route
   * - 32
     - ``disp_rsp_ready`` fed the response queues' pointers, the MBIST
       controller's finish and the output register's gate enable, all deep
       behind a 500 ps port.
     - high
     - The output register loads only while ``disp_rsp_valid`` is low, so the
       input reaches two flops. A packet leaves at most every other cycle,
       which the interface now states. A test took 1,462 cycles instead of
       1,440 at commit 3938df4, and takes 1,463 with the port register of
       row 37 (top bench at commit 5201230).
     - ``hlu_top_tb``, response gap check in every run
   * - 33
     - ``core_halo_ready`` ended at the slice's output clock gate, clocked
       200 ps early (row 26).
     - high
     - One clock gate per lane and one for the tag. The skid entry at the
       tail takes every beat, so its gate's enable is ``beat_valid`` and the
       tail only. A beat that goes straight out leaves the tail where it is,
       and at a count of 3 a beat comes only with a pop, which writes the
       entry it wrote before. 400,000 random cycles of the old and new
       modules side by side gave the same outputs.
     - ``hlu_slice_tb``, every run; the slice rebuilt from this RTL
   * - 34
     - With ``result_sent`` registered, the controller still ran in the cycle
       after the last result's transfer. A read of ``MBIST_STATUS`` taken at
       that edge answered "running", and a launch taken there was dropped,
       with no error and no results.
     - medium
     - The test counts as over in that cycle (``running`` is low once the
       last result has been seen), a launch there starts the next test, and
       bit 1 of ``MBIST_STATUS`` reads the finish as it happens.
     - ``hlu_top_tb +test=mbist``, a status read and a launch aligned to the
       last result's edge and to the edge before it. Since the port register
       of row 37, the pair at the edge before is the one that fails on the
       design before the fix (``make bench-altered``)
   * - 35
     - The slice was signed off at the RTL freeze, and its RTL has since
       changed, so the recorded sign-off no longer describes the design that
       ``make`` builds.
     - medium
     - The freeze is reopened for rows 31 to 34, with the reports that call
       for them. The slice is rebuilt and signed off again, and the top is
       rebuilt with its new views.
     - slice-signoff-4 (commit 3918df0) for rows 31 to 34, and
       slice-signoff-5 for row 36

Cases that held, worked on the design of commit 3938df4: the request
buffer's count never passes 3 (by induction and in 300,000 random cycles with
2,964 launches), three packets taken while the head is stuck, accept and
retire at each count, one packet a cycle with waves always retiring, a launch
followed at once by a wave, each port's reset one cycle ahead of its logic,
registered ``result_sent`` against the readback's end, response order and
fail bits, and every new clock gate's test enable on ``scan_en``. The first
five cases, the count check among them, apply to the request buffer and ready
rule of that commit, from before the port register of row 37 (commit
5201230).

Findings of the top's global route
----------------------------------

Two port paths still missed setup at the top in top-eval-3 (commit ba36ffd,
global route), after the changes of rows 31 to 34. Both are changed at commit
5201230.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 36
     - ``core_halo_ready`` still reached the output clock gates of row 33
       through an OR2, an AND2 and an AO21, and the tree clocks those gates
       about 120 ps ahead of the port registers. slice-signoff-4 left the path
       21 ps inside the slice, and the top, which adds its port buffer (about
       19 ps) and 5% OCV on its deeper clock tree, missed it by up to 84.7 ps
       (top-eval-3, global route).
     - high
     - The output register loads on ``load_when_empty | (core_halo_ready &
       load_when_ready)``, where both terms are registers loaded with their
       next-cycle values, so the port enters through an inverter and an
       OAI21. The port behaves as before (commit 5201230). The slice's
       constraints give the core link 494 ps outside, the specification's
       364 ps and 130 ps for the top's share, which came to 109 ps against
       slice-signoff-4's views (top-eval-5b).
     - ``hlu_slice_tb`` and ``hlu_top_tb``, every run at commit 5201230,
       for the function; slice-signoff-5 for the slice's side (view arc
       100.6 ps against 189.1 ps); top-release-4 (commit b29710b) for the
       top's, SIGNOFF PASS in every mode with setup +3.3 ps and hold +3.4 ps.
       On the same database the flow's own timing gives ``core_halo_ready``
       +45.5 ps (*Giewont-HLU integration notes*, section Port budgets)
   * - 37
     - The top's port references get no clock reconvergence credit, so a
       dispatch input path needs at least about 80 ps at the fast corner and
       at most about 310 ps at the slow one. Hold repair padded the inputs
       where they fed registers and logic alike, and left setup at -66.7 ps
       from ``disp_req_valid`` into the write pointer and -37.2 ps from
       ``disp_req_data`` into ``disp_req_ready`` (top-eval-3, global route).
     - high
     - The request is registered at the port (offer, ready and packet) before
       it is counted or buffered, and only the ready decision still takes the
       inputs through gates. Ready now counts the port register and this
       cycle's retire, in place of the rule of row 31, and never drops at one
       packet a cycle. Before hold repair the top's flow puts the register
       pins of such an input behind a buffer of their own. Acceptance to
       decode takes one cycle more (MBIST 1,463 cycles, halo latency 18 at
       slice 7, top bench at commit 5201230).
     - ``hlu_top_tb``, every run at commit 5201230, for the function;
       top-release-4 (commit b29710b) for the top's timing, SIGNOFF PASS in
       every mode, setup +3.3 ps on the worst path from ``disp_req_data[61]``
       into the port register ``disp_req_ready``, hold +3.4 ps
