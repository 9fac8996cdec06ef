Design review
=============

The architecture was reviewed against the requirements before design work by
working concrete cases through it, and every later change to the architecture
was reviewed the same way. Each fault below was shown with a failing case, and
each row gives its fix or the reason for none. The last column names the run
of the top-level testbench (Testbench test plan, section Runs), the RTL
assertion, the model test or the check that covers the case.

Architecture
------------

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 32 20

   * -
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - A frame hold loses the SRAM read in flight. Port 1 reads in every
       cycle, so when the next frame cannot start, the read issued in the
       last cycle of a frame is overwritten before its capture register takes
       it. One analysis tap or accumulator word is wrong for up to 16 blocks.
     - high
     - The frame-hold clock gates also gate ``clk0`` and ``clk1`` of every
       SRAM.
     - ``paced`` run
   * - 2
     - A reset of one domain races the FIFO pointers. A ``rst_fe_n`` alone
       moves the write pointer from Gray 01111 to 00000, and if the
       synchronizer resolves first, the core reads a fill of 22 and starts a
       frame on stale words. A ``rst_core_n`` alone reaches ``s_axis_tready``
       two ``clk_fe`` edges late, so a beat enters a FIFO that is being
       cleared.
     - high
     - Either reset drops ``s_axis_tready`` at once and empties or closes
       the FIFO. The adapted state is cleared by ``rst_core_n`` only. Change 1
       below replaces the planned asynchronous clear of the ``clk_core``
       side.
     - ``resets`` run, input FIFO unit testbench
   * - 3
     - The RLS reservation table was checked only modulo the start interval.
       Starts are 21 cycles apart, but 25 from the last start of a block to
       the first of the next, so a multiplier use at offsets 2 and 27 collides
       at 231 + 27 = 256 + 2.
     - high
     - Starts are locked to the block, and the table is free of conflicts at
       both separations, 21 and 25.
     - RLS conflict assertions in every run, ``adaptation`` run, the
       project's RLS update latency check
   * - 4
     - The synthesis bank does not invert the analysis bank. The analysis
       index runs backward in time and the synthesis index forward, and the
       (-1)^(km) modulation is applied on one side only. A tone at 3.3 fs/16
       comes out at -2.7 fs/16.
     - high
     - The synthesis reads u_m[(-q) mod 16] in even data blocks and
       u_m[(8 - q) mod 16] in odd ones.
     - model tests of the reference path, ``tone`` and ``latency`` runs
   * - 5
     - The initialization sweep leaves the FFT buffers unwritten. Block 0
       transforms an unwritten region, stores it as x(m - 1) of all 48 pairs
       and feeds it to the first RLS group, so w and P become unknown in
       simulation for good.
     - high
     - The sweep writes every word of all eight SRAMs.
     - ``first_outputs`` run, sign-off gate simulation from random starts,
       the project's four-state simulation
   * - 6
     - The output check ignores samples in flight. A final sample read late
       in frame j reaches the queue after frame j + 1 has started, so with
       ``m_axis_tready`` low the queue needs one place more than it has. A beat is lost
       and that channel slips one sample.
     - medium
     - A frame starts only when the output queue has room for four beats
       beyond every beat still in flight.
     - ``backpressure`` run
   * - 7
     - P grows without bound under zero input. With u = 0 every update sets P
       to P / lambda, which doubles it every 69 updates at lambda = 0.99 until
       it saturates, loses positive definiteness and overflows the reciprocal.
       Empty frames also ran during a ``clk_fe`` reset.
     - medium
     - No frame starts without input, and an update is skipped when the
       regressor energy is below the floor. P is bounded by the whole-matrix
       rule of change 3 in place of the planned clamp on P11 and P22.
     - ``zeros`` and ``adaptation`` runs, model test of zero input
   * - 8
     - Reserved met4 tracks cross SRAM pins at every macro position. The
       macro's long-edge pins are met4 stubs at irregular x, so three to six
       pins per macro lie on a reserved track, and a via3 on such a pin misses
       the met3 obstruction spacing by 5 nm.
     - high
     - Macro origins at x = 0.29 um modulo 2.76 um. Pin access within 2 um
       of an SRAM edge, at x 7 to 473 um of the macro, is exempt, because the
       macro's own met4 obstruction blocks that track over its full height.
     - the project's rule check on the routed database
   * - 9
     - The SRAM address and mask pins carry a 0.04 ns slew limit that no cell
       meets, and ``addr1[7:4]`` lie about 460 um from the datapath.
     - medium
     - A ``clkinv_8`` or larger pair beside each of the 160 pins, a max
       transition on them in the SDC, and a macro-pin entry with that reason.
       Capture registers within 100 um of ``dout1``.
     - sign-off electrical check at every corner
   * - 10
     - The FIFO words are an unlisted crossing. The 16 x 36 storage flops on
       ``clk_fe`` are read through a mux into ``clk_core`` registers.
     - medium
     - A qualified crossing under the synchronized write pointer, bounded by
       ``set_max_delay -ignore_clock_latency`` and ``set_false_path -hold``.
     - sign-off crossings and constrained checks
   * - 11
     - ``scan_en`` is held constant in both modes, so sign-off rejects it and
       its tree is never timed.
     - medium
     - In shift mode only ``test_mode`` is held by case analysis, and
       ``scan_en`` is timed with the 10 ns budget.
     - sign-off sdc and constrained checks in shift mode
   * - 12
     - Utilization leaves out the tap cells (about 0.043 mm2), which moves
       the planned outline from 47.7% to 48.8%.
     - medium
     - Utilization counts cells, taps and macros over the core area after
       the scan swap. The outline was 2,565 x 1,600 um in the plan and is
       2,672.14 x 1,670.08 um from the first synthesis.
     - the project's utilization check, against the sign-off placement figure
   * - 13
     - The locked ceiling of 72,000 cells lets a synthesized netlist of
       108,000 cells pass the size check.
     - medium
     - No change to the ceiling. The first synthesis gave 49,888 cells, so
       the planned size is now 50,000, still under the ceiling. The planned
       size is held by the project's own count and by the utilization check.
     - cell count against the planned size at each synthesis, in the run
       table

Changes after the architecture
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 32 20

   * -
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - A ``clk_fe`` reset asynchronously clears ``clk_core`` flops of the FIFO
       that feed the running core, at any point of a ``clk_core`` cycle.
     - high
     - A ``clk_fe`` reset never reaches a ``clk_core`` flop. The write side
       keeps the pointer that the core has seen and, after the release,
       writes a reset marker into the FIFO, which closes any partial set and
       open packet in the core. A core reset empties the FIFO with a clear
       request synchronized into ``clk_fe`` and its acknowledge.
     - ``resets`` run, input FIFO unit testbench, sign-off crossings check
   * - 2
     - Saturating only P11 and P22 makes P indefinite on a steady tone. The
       diagonal stops at its limit while P12 keeps growing by 1 / lambda, so
       \|P12\|^2 exceeds P11 P22 and alpha can fall to zero or below.
     - high
     - When the growth by 1 / lambda would take P11 or P22 past P_INIT, the
       whole matrix keeps P - k pi^H for that update.
     - model test of the P rule on a steady tone, ``tone`` and
       ``adaptation`` runs
   * - 3
     - Weight readback and frame start can wait for each other for ever. The
       reply is taken from the equalizer's own reads, which happen only in
       frames, and a frame starts only on a received sample set. If you wait
       for the reply before sending more samples, it never arrives. Requests
       sent faster than they are served also stall the input, and with it
       the frames that would serve them.
     - medium
     - A request that arrives while another is pending is ignored and never
       stalls the input, which removes the flood. The wait for a reply
       without samples is not removed and stays an open limitation. You must
       keep sending sample sets until the reply arrives (at most 31 sets with
       the readback buffer empty).
     - ``config`` run for the ignored requests. The rule for users is not
       tested.
   * - 4
     - A reset in the middle of a sample set can leave the channels one sample
       apart, because the beats after the reset join the partial set.
     - high
     - After either reset, sample beats are discarded until a channel 0 beat.
       The core ends a partial set at an out-of-order tag or a reset marker.
     - ``resets`` and ``first_outputs`` runs, input FIFO unit testbench
   * - 5
     - Changing the reference channel applies another channel's weights and
       history, because the weights, history and covariance are kept by slot
       and the slot of each channel depends on the reference.
     - medium
     - The reference is sampled at the first frame of each block and travels
       with its data block. A change restarts every pair. Slot s holds
       channel (ref + 1 + s) mod 4.
     - ``adaptation`` and ``config`` runs
   * - 6
     - The analysis FFT buffer held two data blocks. In time block m + 2 the
       analysis lanes write data block m + 2 into the region from which the
       equalizer is reading data block m.
     - high
     - The analysis FFT buffer holds three data blocks (region m mod 3, 192
       words), like the synthesis buffer, so writer, transform and reader
       never share a region. This changes the memory table of the plan.
     - buffer region assertions in every run, ``workload`` run

Closure
-------

These findings came from the closure of the layout and from the hand-off.
Each has its run record under runs/.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 32 20

   * -
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - The size rule was never applied. Only four lanes elaborated, and the
       two-lane count was an estimate, so the lane count of record did not
       follow from synthesized counts.
     - medium
     - Two lanes were built as the specification's Two lanes section gives
       them, both values were synthesized with the settings of record
       (50,203 and 49,520 cells), and two lanes, the nearer to 36,000,
       became the design of record with its own outline.
     - run record Lane count by the size rule; every bench run at both lane
       counts in CI
   * - 2
     - Four violation classes were made by earlier stages and mended by the
       ECO stage on the routed database: 320 SRAM driver nets named like
       instances, six ports that met logic directly, two abutting pairs that
       broke npc.2 and wires on reserved met4 tracks at the SRAM edges. Any
       new placement brings them back.
     - medium
     - The driver nets are named apart where the floorplan inserts them, the
       placement stage buffers the ports, repair no longer sizes gates to
       ``and2_0`` and every legalization reads the padding rules, and the
       SRAM edge strips are blocked before global routing. The ECO stage
       checks all four and stops on any.
     - run record Violation classes fixed where they arise; the ECO stage's
       checks and ``make eco-gate-test``
   * - 3
     - The cell count grew 25% from synthesis to routing (50,203 to 62,866).
       85% of the growth was buffers of timing-driven placement, driven by a
       design-wide 0.75 ns slew limit set only for the SRAM pins.
     - medium
     - The design limit is the library's 1.5 ns, since the SRAM pins are held
       by their own drivers, and placement drops the buffers of its trial
       repairs. The two-lane layout places about 9% more cells than
       synthesis.
     - run record Cell growth from synthesis to routing
   * - 4
     - The mutant that makes the RLS engine start a thirteenth update in a
       block survived every bench run, because only an RTL assertion saw it
       and sign-off's mutant run leaves assertions out.
     - low
     - The project's bench build binds a monitor of the RLS starts of every
       block to the covariance SRAM's pins. Sign-off's own bench must not
       reach inside the design, so sign-off's mutant figure keeps it as a
       survivor, which changes nothing at the ports.
     - ``make bench-test``, the RLS start monitor in every project bench run
   * - 5
     - The hand-off constraints sourced sign-off's helper for the mean clock
       arrival, so an integrator could not read them. Numbers taken from one
       corner for both bounds gave negative input hold at the slow corner.
     - medium
     - One constraint file per mode and corner, with every port delay as a
       number that includes that corner's reference arrival, and a check that
       loads each alone and compares its port slacks with the project's own
       constraints within 5 ps.
     - ``make handoff-test``

Readback ECO
------------

The change that answers a readback request during an input stall (release
1.1) was reviewed by reading the plan of the change against release 1.0's
RTL, specification and interface, before the RTL change was written. The
shared frame-hold gate (E1) and the output queue's qualified strobes (E4) were
confirmed in the RTL. The other findings rest on that reading, and their bench
runs show them.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 32 20

   * -
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - E1
     - The weights memory's read port has no gate of its own. The frame gate
       (enable ``frame_run`` or reset) clocks the equalizer, the RLS engine
       and both of their memories, and the SRAM wrapper ties ``clk0`` and
       ``clk1``. Widening that enable for a stall read advances the cycle
       counter, the tag pipeline and the RLS counters by about 35 edges, so
       every later output differs.
     - high
     - The weights memory's read clock and its capture register get a clock
       gate of their own, which the ECO inserts and balances. The new branch
       is listed in the ECO's frozen exceptions with that reason, and skew is
       checked at every corner.
     - ``stall_resume`` and ``stall_split`` with every later beat
       compared, the RTL assertion on a datapath read during a stall read,
       the ECO sign-off's frozen and timing checks, the skew check at three
       corners
   * - E2
     - A stall is not visible in the beat stream. Requests are decoded only
       between frames, and a long output stop also stops frames with sets
       waiting, so a timeout on frames alone would change the packets of the
       backpressure and rls_range runs.
     - high
     - The stall is input starvation: no whole set and no sample beat
       waiting for N = 1,024 cycles while a request is pending. The model
       has an explicit stall event, and a set inside the race window may get
       either packet, as the interface specification states.
     - ``stall_quiet`` (quiet times 16 cycles short of and beyond
       N), ``stall_backpressure``, and the backpressure and rls_range runs
       unchanged
   * - E3
     - No single block label fits the weights after a stall inside a block.
       At two lanes a stall after two frames falls inside update 2, whose
       ``w0`` is written in cycle 124 and ``w1`` in cycle 129. Other subbands
       hold weights from the block before.
     - high
     - A stall packet is marked in the header's reserved bits, which also
       give the frames of the block that had run. Each word is defined as the
       equalizer would read it when the stall began, from the RLS schedule,
       and the model follows the lane count.
     - ``stall_split`` at both lane counts, model tests of the
       stall packet
   * - E4
     - Held readback strobes would send a packet twice. ``readback_done`` and
       ``readback_valid`` are gated registers that keep their value through a
       hold, and the output queue takes them only after an active cycle. A
       stall reader that shared them would complete the packet in every
       stall cycle.
     - high
     - The stall reader has its own strobe, index and done on the ungated
       clock, and the datapath's strobes stay qualified as they were. At a
       block boundary the block's packet is complete and its request no
       longer pending. A stall packet that replaces a packet in progress
       retires the request, so the rest of that block sends no readback word.
     - ``stall_done``, the output queue's assertion on a second
       packet in the buffer
   * - E5
     - Resumed frames collide with the stall read, and the answered request
       stays pending. A set that arrives during the read starts a frame that
       drives the read address at once, and the next block start serves the
       request again.
     - high
     - No frame starts while a stall read runs. The answered request is
       retired in the decoder and in every sequencer stage. A second request
       in the same stall is answered after the first packet, within the
       bound that the interface specification gives.
     - ``stall_resume``, ``stall_two`` and ``stall_pending``, the
       RTL assertions on a frame start during a stall read

The plan of the change first asked for equivalence of the changed RTL with
release 1.0, which a functional change cannot meet. The ECO's sign-off
compares the ECO netlist with the synthesized changed RTL and with the changed
RTL itself.

Power recovery
--------------

The clock gating of release 1.2 was reviewed by reading its plan against
release 1.0's RTL, release 1.1's readback change, the flow's clock-tree
handling and the project's rule check, before the change was made. Nothing
was run for the review. P1 was traced in the equalizer, and P2 and P3 in the
flow scripts. P2's failing nets and P4's skew were inferred, and their runs
show them.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 32 20

   * -
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - P1
     - A port gate that also clocks the capture register drops the capture
       edge. With the weights read gate's enable cut to ``weight_read``
       (steps 0 to 2), the edge at the end of step 3 is lost, the x(m - 1)
       word is never captured and every adapted output is wrong. A stall read
       loses its step-32 edge, so w1 of subband 15 repeats w0.
     - high
     - A port gate clocks only the macro's clock pin. ``weight_capture`` has
       its own gate, open in every active cycle and through
       ``stall_read_clock``. The weights read gate's enable is
       ``(weight_read & hold) | stall_read``.
     - every run at both lane counts, ``make bench-test`` (the capture clock
       cut to the read select fails ``workload``, and without the step-32
       edge fails the stall run with a wrong last packet word), and ``make
       bench-capture-test`` (the equalizer unit bench with reads in every
       step pattern and stall reads)
   * - P2
     - Gates among the leaves make nets that the flow and the rule check
       classify differently. The flow called any net that reaches a register
       or SRAM clock pin a leaf and routed it on met1 and met2, while the rule
       check called any net that feeds a buffer or a gate's clock pin a
       trunk, so a leaf buffer that drives flops and a gate would fail the
       trunk rule.
     - high
     - One definition in the flow and the rule check, from the same
       settings: a clock net that feeds a clock buffer, an inverter or a
       gate's clock pin is a trunk, and is held to met3 and met4. The rule
       check also counts mixed nets (a gate's clock pin beside register or
       SRAM clock pins) and those off met3 and met4.
     - the rule check on the routed database of run 48 (0 trunk
       violations, 0 mixed nets) and its failing layout with a gate on a met1 leaf net
       (``make checks-test``)
   * - P3
     - Inferred gates have no path to ``scan_en``. The scan swap connected
       the scan enable only on the flops that it swapped, so a gate that
       synthesis infers keeps its test pin elsewhere, and a bank whose enable
       is low during shift breaks its chain.
     - high
     - The scan stage connects the test pin of every gate cell,
       instantiated or inferred, to ``scan_en`` and stops on any gate whose
       test pin is elsewhere.
     - ``make gate-pins-test`` (the stage fails with one gate's test pin
       tied low), the scan shift simulation through all eight chains of the
       routed netlist
   * - P4
     - Gated port registers and many small branches break the clock budgets.
       ``m_axis_tdata`` loads on ``m_axis_tready``, and an inferred gate
       would put that input on a gate pin and move the port registers onto an
       early branch.
     - high
     - The stream port registers and every register that follows
       ``m_axis_tready`` stay on the ungated clocks, listed by name in the
       specification (Clock gates) for synthesis to leave ungated. The RTL
       instantiates 28 gates, on large banks and SRAM ports, and synthesis
       infers gates only on banks of eight flops or more. The number of
       gates, the gated-branch skew and the insertion delay were taken from
       trial trees before the RTL was settled.
     - the trial trees (run record Inferred clock gates and the trial tree),
       sign-off's port budgets in ``func`` and its clock checks (run 48), and
       the project's skew check at three corners with the gated sinks
       counted (0.449, 0.256 and 0.167 ns)

Four-lane speed grade
---------------------

The four-lane speed grade of release 1.3 was reviewed by reading its plan
against release 1.2's sources, the run records and sign-off's rules for a
design file, its defines and its testbench. The lane selection was then tried
on a scratch copy, which passed sign-off's design and bench checks at 32
cycles a sample and four lanes. The other findings rest on the reading, and
their runs show them.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 32 20

   * -
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - S1
     - The lane count comes from two places. Sign-off's builds take it from
       the design file's define, while the flow took it from make's
       ``LANES`` as a parameter override in synthesis, equivalence, the
       four-state run, lint and the power scripts. A four-lane build with
       make's ``LANES`` at 2 would write a two-lane netlist into the
       four-lane folder and CI would stay green.
     - medium
     - Each block's lane count is its design file's define
       ``EQUALIZER_LANES``, which the RTL top's ``LANES`` default reads (two
       where it is not set). Every flow step and script reads the design
       file and passes no override. Synthesis stops when the netlist's lane
       count, read from its block cycle counter, differs from the define or
       from make's ``LANES``.
     - ``make synth-lanes-test`` (a four-lane build with ``LANES=2`` stops in
       synthesis, and a two-lane netlist fails against the four-lane
       define), sign-off's gate-level and equivalence runs of the four-lane
       netlist (run 51). The first CI run of the two blocks side by side
       stopped in four-lane synthesis on a ``LANES`` that ``make ci``
       exported, which the check was written to catch.
   * - S2
     - Both speed grades are delivered as the same cell. The locked testbench
       instantiates ``subband_equalizer``, so both netlists have that top,
       and a chip library holding both sets keeps one cell of that name.
     - medium
     - The four-lane hand-off renames its top cell to
       ``subband_equalizer_four_lane`` in every view, and the hand-off check
       compares the renamed views with the signed-off ones.
     - ``make handoff-test BLOCK=subband_equalizer_four_lane``, which fails
       on a view that keeps the old name
   * - S3
     - The design of record can change without a failing check. The lane
       define edits the RTL top and the second build folder edits the make
       files, so the two-lane RTL and flow are never unchanged, and a
       ``--record`` run would reset the 2% baseline.
     - medium
     - The two-lane block keeps its build folder, paths and synthesis call.
       Its synthesized netlist is byte-identical to release 1.2's, and
       ``make signoff`` holds its routed DEF to run 48's by checksum
       (``make record-def-check``).
     - the two-lane rebuild at commit d906531 (netlist and routed DEF equal
       to release 1.2's), ``record-def-check`` seen to fail on a changed
       checksum, and the release run
   * - S4
     - CI misses its 20-minute target with a second block, because about
       8.4 of its 13.4 minutes are level-specific.
     - medium
     - The two blocks' level-specific steps run side by side, each in its
       own build and sign-off folder, and the four-lane sign-off bench
       replaces the separate four-lane bench build.
     - CI's measured time (runs/four_lane.rst)
   * - S5
     - The four-lane power estimate was low. Doubling release 1.2's SRAM
       clock-pin and combinational power alone gives 95.3 mW, so the
       two-lane block's 88 mW goal would fail at four lanes.
     - low
     - The plan expects about 95 to 100 mW, which is not a limit of the
       four-lane block, and its configuration has no power goal.
     - sign-off's power report of the four-lane layout (run 51), split by
       part and unit beside release 1.2 (runs/four_lane.rst)

Compact outline
---------------

The compact outline of release 1.4 was reviewed by reading its plan against
the requirements, the design of record's floorplan, settings, checks and run
records, and by working its cases. The outline arithmetic, the padding, the
column channels' track count and the IR drop held. These findings changed the
plan or the build.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 32 20

   * -
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - C1
     - A die area limit of 3,340,000 um2, set before any global route, left
       8 rows or 76 sites of room. Either widening that the first route could
       call for (outer channels of 60 um, 3,382,741 um2, or column channels of
       100 um, 3,375,838 um2) would then fail a limit that the layout cannot
       mend.
     - high
     - The compact block's locked limits are the design of record's (no
       larger than the frozen outline, aspect 1.55 to 1.65). Its own
       configuration holds the job's goals: ``die_area_um2`` at most
       3,400,000, the outline's width and height, and power at most 88 mW.
     - the compact block's sign-off goals (run 59), and the first global
       route's congestion map in the compact block's run record (run 54)
   * - C2
     - The floorplan check and the flow held the frozen outline in one
       settings file and in the check itself: a band over 600 um, 48% +- 1.5
       utilization, 125 um column channels and outer channels of at least
       55 um. Judged against the old core the compact block reads about 47%
       and passes that item, and ``make feed-points`` would rewrite the file
       that the other two blocks include.
     - high
     - Each block has its own floorplan settings and feed points, chosen by
       make's ``BLOCK``. The compact block's settings folder replaces the
       shared files of the same name in the stages and the checks, and the
       check's targets stand in each block's settings. The check also
       compares the die with the settings' rows and sites. The shared files
       and the earlier blocks' stamps are unchanged.
     - ``make floorplan-settings-test`` (the compact block fails with the
       shared settings on outline, channels, outer channels and band), the
       floorplan check of the compact block placed and routed, and the DEF
       checks of the earlier blocks
   * - C3
     - The DEF check held only the design of record's checksum, and the
       four-lane grade's routed DEF of release 1.3 was in no commit, so the
       compact block's edits to the make files, settings and CI script could
       move that layout unseen.
     - high
     - Release 1.3's commit was rebuilt and its four-lane DEF's SHA-256
       recorded. ``make record-def-check`` holds one checksum of record for
       each earlier block, and ``make signoff`` runs it for both.
     - ``make record-def-test`` (fails on a DEF with one line added and on a
       block without a DEF of record), and the release run
   * - C4
     - The plan expected setup at least as good because wires shorten, but
       the band is 1.23 mm2 against 2.00 mm2, and an earlier layout that
       pushed logic from the channel mouths into the band lost 0.94 ns.
     - low
     - Setup is taken from the trial layouts. The channel blockages were set
       again from the first global route, and the density and the SRAM read
       registers' places were kept once the trials had been compared.
     - the trial layouts (runs 54 to 57) and the compact block's routed and
       signed-off timing (runs 58 and 59)
   * - C5
     - The plan said that the compact block keeps every scan chain. Chains
       are stitched by location after global placement, so their members,
       order and the hand-off chain file differ from the design of record's.
     - low
     - The compact block has eight chains of its own, balanced within 10%,
       and its hand-off chain file is its own.
     - scan shift through every chain of the compact block's placed and
       routed netlists, and its hand-off chain file (run 59)

The band height of 550 um in the plan is 540.9 um once the rows are moved to
the 6.9 um top-edge grid, the figure that the specification gives.

Spare cells and metal-only ECO
------------------------------

The plan for release 1.5's spare cells and metal-only ECO stage was reviewed
by reading it against the requirements, the project's flow, scan, floorplan
and rule checks, sign-off's notes on ECOs and its frozen table, and release
1.1's functional ECO. These findings changed the plan before any layout.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 32 20

   * -
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - M1
     - Scan-type spare flops off the chains fail the scan check, which counts
       the scan flops against the chains' total on the placed and routed
       netlists, by about 180 unchained flops in the frozen outline, and a
       register mapped onto such a spare would be unscanned.
     - high
     - The spare flops take ``clk_core`` from the base ahead of the tree and
       ``scan_en``, and the stitching takes them into the ``clk_core``
       chains with their data input tied low. A register mapped onto one
       keeps its clock and its chain place.
     - scan shift through the eight chains of each block's placed and routed
       netlists with spares, and through the rehearsal's patched netlist
   * - M2
     - About +0.6 points of utilization would take the compact block from
       65.0% to 65.6%, over its floorplan check's routed ceiling of 65.5%,
       and +0.5 the four-lane grade to its ceiling of 49.5%.
     - high
     - The clusters hold 176.4 um2 each: +0.36 points in the frozen outline
       and +0.33 in the compact one, with the check's settings unchanged
       (specification, section Spare cells). The layouts then needed their
       repair settings set again, because repair grew with the clusters in
       place: the four-lane grade's first layout reached 49.83%.
     - the floorplan check, placed and routed, on each block (runs 74, 75
       and the release run); the four-lane trials (runs 69 to 73)
   * - M3
     - The router places antenna diodes of its own and would do so in an
       ECO's routing too, which sign-off's frozen base layers and placement
       would fail on the rehearsal's long nets.
     - high
     - The stage's routing takes metal bridges alone for antennas, and a net
       that still breaks the ratio gets a spare diode of the nearest
       cluster. No repair that adds or resizes cells runs. The stage stops on
       any change of an instance, the outline, the pins or the grid.
     - ``make metal-eco-stop-test`` (the stop fires on the rehearsal's
       patched database with one cell added), and sign-off's frozen table on
       the rehearsal
   * - M4
     - No spare clock gate or clock buffer exists, yet synthesis infers a gate
       for a bank of eight registers, and new flops on existing leaves broke
       the 150 ps clock-pin slew in release 1.1.
     - high
     - A new register behind a new clock gate takes a spare flop, which is
       clocked already, and its enable a spare multiplexer that holds the
       flop's output, so no clock net changes.
     - the rehearsal's eight stamp registers with an enable; skew, clock-pin
       slew and the rule check on its patched database
   * - M5
     - Copying whole changed cones, as release 1.1 did (2,474 cells for 60
       registers), needs more spares than a block has, and greedy mapping then
       reaches ever further.
     - medium
     - The stage maps only the functional difference that the router's
       netlist adoption finds against the netlist of record, builds the
       patched sources with the operators of record, and stops with a count
       when a function runs out within its search distance. Removed gates
       stay as spares with their inputs tied.
     - the rehearsal's run record: the spares used of each function against
       the capacity

The review also noted that setup and hold repair add and resize cells, so
timing after a metal-only change is mended with spare buffers and delay cells
or reported, that the router moves neighbouring wires and clock trunks, so
the rerouted nets are counted and the rule check runs on the patched
database, and that CI's proof of the placed netlist must pass with spares in
it (``make equiv-place``, run in CI for each block).

Channel hold in metal
---------------------

The plan for release 1.6's channel hold, the first change made in metal
alone, was reviewed by reading it against the requirements, the sequencer,
RLS engine and configuration decoder, the metal-only stage's scripts and the
rehearsal, and sign-off's notes on frozen tables, ECOs, extra benches and
faults. Nothing was run for the review.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 32 20

   * -
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - H1
     - The plan expected the three new setting stages to join the inferred
       clock gate of the 138 settings registers that load at
       ``block_start``. The stage paired gates only by equal register sets,
       so it would have retired that gate of record and left its registers
       on an undriven clock net.
     - high
     - The stage pairs a patched gate with the gate of record whose
       registers it contains, keeps it, and gives each added register a
       spare flop with a spare multiplexer on the enable of each gate up to
       ``clk_core``. It stops before any edit that moves a kept register's
       clock pin or retires a gate of record. The settings registers of
       record turned out to run on the ungated clock, so the stages needed
       no gate; the change's four RLS engine registers do sit behind the
       engine's frame gate of record, which the stage keeps.
     - ``make metal-eco-gate-test`` (a register added to a bank of eight:
       kept by containment, and the stop fires with the equal-set rule);
       the three revisions' sign-off equivalence, scan shift and the
       change's testbench on their patched netlists
   * - H2
     - With channel 0 as the reference and its element calibrated, its bit
       would have had no effect, and every pair would have adapted to an
       error that carries the tone.
     - medium
     - A set bit of the block's reference holds every pair, as the hold
       setting does (interface specification, section Channel hold).
     - the case ``hold_reference`` of the change's testbench, and the model
       test of every combination of reference, hold setting and bits
   * - H3
     - No locked vector sends 0x08, and sign-off draws its mutants over the
       whole design, so a mutant in the change's gates would be caught only
       by chance.
     - medium
     - The change's testbench is an extra bench of each revision's
       configuration, and four mutants of the patch's lines are sign-off
       faults with the release bars, each with the change's test as its
       command.
     - the revisions' sign-off runs with ``--release`` in release 1.6's release
       run (run 104): 4 of 4 faults caught in each block
   * - H4
     - The reach check measures the distance to the nearest unused spare, so
       a used reset flop on the band's edge row leaves a cell over 160 um
       from the next, and the check fails on a revision by construction.
     - medium
     - The reach limit holds for the base layouts. A revision's reach is
       reported unjudged, with the capacity and reach left of each function,
       in the spare list and the checks.
     - ``make revision-spares`` on each revision, and the hand-off spare list
       (run 104: 433.1, 585.0 and 518.0 um to the nearest unused reset flop,
       reported unjudged)
   * - H5
     - The plan asked for a packet that straddles a block boundary, but
       opcode 0x08 is one beat.
     - minor
     - The beat is placed just before and just after the channel 3 beat of
       set 8T, which selects data block T or T + 1.
     - the cases ``boundary_before`` and ``boundary_after``
