Design review
=============

The plan was reviewed before any design work, using only the requirements
and the plan. Each finding below comes with a concrete failing case, and the
plan was changed to fix it. A second reading of the plan found
cases 1 to 5, the protocol models found the cases marked M, and the
top-level testbench found the cases marked T. No
requirement was eased. The rules are stated in :doc:`specification`, and the
scenario files named in the last column are in ``tests/cases/protocol/``.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - ID
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covering test or run
   * - DR-1
     - high
     - Kept roads at adjacent sweep addresses (3 at address 40, 1 at 41).
       The slot for 41 overwrites the engines' latches while the bus still
       pulls the roads of 40, so kept roads are lost or replaced.
     - After a readout slot with k kept roads the address stream holds for
       k − 1 cycles. Readout costs one cycle per kept road, at most 64, as
       budgeted.
     - Match unit testbench cases "3 then 1 at adjacent addresses" and
       "32 then 1 at adjacent addresses". Top-level case dr1_adjacent.
   * - DR-2
     - high
     - 64 single-combination roads at the 256 cap. Each fitter needs a new
       set of 1,512 bits every 4 cycles and 8 EBR give 1,152, so fits stall
       or use half-read sets.
     - 11 EBR per fitter (44 in all, 134 of 208). Narrower constants only
       where the model shows the fit unchanged.
     - Fit testbench case "full rate, 256 combinations, alternating sets, 48
       cap". Stub path test of 64 single-combination roads. Top-level case
       dr2_fullrate.
   * - DR-3
     - high
     - Core reset from 7.0 to 8.0 µs with L = 6.5 µs. The frame on the pins
       is cut, the next two events lose data, and no frame is flagged.
     - Track buffer and framer in link_right outside the core reset. The
       frame in flight completes, and every event whose input or processing
       overlaps the reset goes out at its slot empty with the reset flag.
     - Top-level long runs core_reset_300ns, core_reset_1800ns,
       core_reset_3500ns and core_reset_4700ns, each with a register read in
       the first host cycle after the reset. core_reset_4700ns fails (row T2).
   * - DR-4
     - high
     - The sync lane retrains. With event timing from the sync lane, no
       event closes while it is down, and after it returns one character
       late every frame moves by 20 ns.
     - A 625-cycle period counter in link_right closes events and starts
       frames. Later sync boundaries are only compared, and a mismatch sets
       sync_err. Only a register command re-phases the counter.
     - Top-level long run sync_drop. Link testbench case of a sync lane
       silent for three periods and back one character late. Model variant
       link_events SYNC_ONLY_COMPARED, scenario sync_retrain_late.
   * - DR-5
     - high
     - An update whose image configures but has a broken MAC confirms itself,
       so every power-up jumps to it and the board can never be reached
       without JTAG.
     - Only a host request through the new image's own port writes the
       confirmation. The fallback records the attempt before PROGRAMN and
       first waits 10 s for a request.
     - Model flash_boot and its variants ATTEMPT_BEFORE_JUMP and
       CONFIRM_BY_HOST_ONLY, scenarios failing_image_reboot and
       self_confirm. Flash unit scenarios failing_image and
       failed_config. System test dead_port_dr5: an operational image whose
       host port is dead, two power cycles, back in the fallback and
       reachable.
   * - DR-6
     - medium
     - Backplane reference lost. A register read of a core unit waits for an
       acknowledge from a stopped clock, and every later request, flash and
       PROGRAMN included, queues behind it.
     - Core and link domains held in reset while their PLL is unlocked or
       the reference is absent. Accesses to them end with status 1, and
       every access ends with a status within 128 host cycles.
     - Register file testbench (status 1 for a unit in reset, timeout within
       140 host cycles). System tests reference_loss_dr6 and
       reference_loss_fallback stop the reference, read a core register
       (status 1), and issue a flash command and a boot request, which
       work.
   * - DR-7
     - medium
     - A host-domain reset between executing sequence 100 and sending its
       answer clears the stored answer, so the retry executes the write
       again.
     - Sessions. After a reset nothing executes until a session is opened.
       In a session only the next number executes, a repeat of the last gets
       the stored answer, the rest are refused.
     - Model host_session and its variant OPEN_AFTER_RESET, scenario
       host_reset_replay. Host port testbench case of a host reset between
       execution and answer, and system test host_reset_replay through the
       pins.
   * - DR-8
     - low
     - The recorded arithmetic was wrong: the strict reading of the latency
       limit needs about 230 MHz, not 220, and at 125 MHz the combinations of
       event N end at 6.9 µs, not 6.0.
     - Figures corrected. The longest frame is 4.02 µs, so the strict
       reading needs 233 MHz. Three stub-store buffers are still enough.
     - The latency derivation in the specification.
   * - 1
     - high
     - A link_right reset restarts the period counter at an arbitrary phase,
       so it closes events that mix two periods and sends frames outside
       their slot.
     - A link_right reset clears the phased flag. While it is clear no event
       closes and the track lanes send K28.5. The counter phases itself at
       the first valid sync boundary after the reset, as at power-up.
     - Model link_events and its variant PHASE_FLAG, scenario
       link_right_reset_phase. Top-level long run link_reset.
   * - 2
     - medium
     - The stub order within a layer depended on the skew between the
       layer's two lanes, so the combination order and the 256 cap were not
       bit-exact.
     - The two lanes are merged by frame position, as the data formats page
       gives.
     - Top-level case lane_order in the long runs.
   * - 3
     - high
     - A delayed duplicate of a session open, arriving after a host reset or
       a re-open, restarts the sequence numbers, and a delayed copy of an old
       write then executes again.
     - The session-reset answer carries a fresh identifier that is never
       reused across resets. The open must carry it, every request carries
       the current one, and each accepted open replaces it.
     - Model host_session and its variants CHECK_SESSION_ID,
       REPLACE_ON_OPEN and FRESH_ID_ON_RESET, scenarios
       stale_open_after_open, duplicate_open_replay and session_id_reuse,
       each a host port testbench case and a system test of the same
       name.
   * - 4
     - high
     - A register access times out, then the next access toggles the
       request back to its old level. It is reported done without executing,
       or the first access executes late.
     - After a timeout or a reset of either side the pending access is
       cancelled, both halves restart together before another access is
       taken, and late acknowledges are dropped.
     - Model register_crossing and its variant JOINT_REINIT, scenario
       register_timeout_swallow. Register file testbench checks of the late
       acknowledge and the cancelled request.
   * - 5
     - medium
     - Boards in one rack have no source for distinct MAC and IP addresses.
     - A factory-written flash sector holds each board's MAC and IP address.
       Field updates never write it, and both images read it before the host
       port answers.
     - Model variant flash_boot PROTECT_FACTORY, scenario protected_write.
       Host port testbench case of a second board with other addresses, and
       system tests registers (factory sector of another board) and
       protected_write.
   * - M1
     - medium
     - A host restarts while answers to its previous run are still in the
       network. It takes a stale session-reset answer and then a stale open
       answer as its own, and uses the previous run's session.
     - Requests carry a host tag that a host chooses at random at every
       start, and answers echo it with the request's identifier, number and
       kind.
     - Model variant host_session HOST_TAG (three packets in flight),
       scenario host_restart_stale_answer. Host port testbench case of a
       restarted host, and system test host_restart_stale_answer.
   * - M2
     - medium
     - Power lost while the boot record of a failing image is erased. The
       attempt word reads erased and the verified word still reads valid, so
       the fallback loads the failing image a second time.
     - The verified marker is programmed to zero before the record sector is
       erased.
     - Model variant flash_boot REVOKE_BEFORE_ERASE, scenario
       torn_record_erase. Flash unit scenario torn_record_erase and system
       test torn_record_erase.
   * - M3
     - medium
     - The image slot is erased while the boot record still vouches for the
       old image, and the power is lost. The fallback then loads a torn
       image.
     - The slot can be erased or programmed only while the boot record is
       erased.
     - Model variant flash_boot BLANK_RECORD_INTERLOCK, scenario
       slot_write_under_verified_record. Flash unit scenario refusals and
       system test slot_write_under_verified_record.
   * - M4
     - medium
     - The operational image fails to configure and the flash has no jump
       command. The device stays unconfigured until a power cycle, which a
       rack without JTAG needs someone to do.
     - A factory-written jump command to address 0 in the last 256 bytes of
       the flash, from the device's dual-boot behaviour (an assumption until
       checked on hardware).
     - Model variant flash_boot JUMP_TO_GOLDEN, scenario
       failed_configuration. A hardware check is needed and not done.
   * - M5
     - low
     - The first close after the counter phases belongs to the period before
       the phasing boundary, so a frame goes out for an event that never
       started.
     - The counter phases once the boundary's event number has arrived, so
       the event that starts at the phasing boundary is neither closed nor
       sent, and the first frame belongs to the event that starts at the
       next boundary.
     - Model variant link_events SKIP_FIRST_CLOSE, scenario
       first_event_after_phasing. The top-level cases in
       tests/cases/first_event check that the phasing event has no frame
       and the bad lanes of the first frame (``make tests-first-event``).
   * - M6
     - low
     - A counter that phases itself after a link_right reset takes the sync
       lane's phase as it is then. A sync lane that retrained one character
       late moves the slot by 20 ns with no flag in the frame.
     - No frame field is free for it, so STATUS bit 4 (SELF_PHASED) and
       SELF_PHASINGS tell the run control, which writes REPHASE after
       checking the sync lane.
     - Model link_events invariant on the slot moving only by command or
       with SELF_PHASED. The register file testbench checks SELF_PHASED and
       SELF_PHASINGS.
   * - T1
     - medium
     - The framer started a frame LATENCY link cycles after the period
       boundary as the period counter sees it. The sync lane receiver and the
       track lane serializer add 10.8 link cycles between the pins, so frames
       left the pins 823.8 cycles after the trailer with LATENCY 813.
     - The top level starts each frame 11 link cycles early, so the frame
       leaves the pins within one link cycle of LATENCY.
     - Top-level testbench check "frames start LATENCY link cycles after their
       boundary" on every case.
   * - T2
     - medium
     - After a core reset the link side restarted with a whole event, and the
       stub path also dropped every word up to its first end word. The first
       whole event after the reset was lost and went out empty with the late
       flag.
     - The link side writes the end word of the event that the reset cut,
       and the stub path drops that word.
     - Top-level long runs core_reset_300ns, core_reset_1800ns,
       core_reset_3500ns and core_reset_4700ns. In the last, the event starts
       within 130 core cycles of the reset's end, and the stub path's intake
       now waits for cleared buffers instead of dropping it (stub testbench
       case reset_start).

Combination walk
----------------

The walk that lets the combination builder emit one combination in every cycle
was reviewed before its RTL was written, using only the requirements, the plan
and this project's documents.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - ID
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covering test or run
   * - W-1
     - high
     - 64 roads share a 20-stub or 120-stub layer-5 list and the 256 cap falls
       in road 12. Roads after the cap are still walked and the event ends
       1,000 to 7,000 cycles late, or a capped road retires before its walk
       and the list buffer's free pointer passes its write pointer.
     - At the 256th combination the walk is cleared in every layer and the
       event's remaining roads are skipped in one step, so comb_end follows
       the last combination by two cycles.
     - Stub testbench case worst (64 roads sharing a 120-stub list, cap in
       road 2, followed by another event), bit-exact, last road to last
       combination within 280 cycles.
   * - W-2
     - medium
     - Road lookups block the intake of every layer. At grade 7 the next
       event closes about 46 cycles late and a worst event misses LATENCY
       938.
     - The FIFO pop is never blocked. A stub in the first intake stage waits
       one cycle per lookup, and end words never wait.
     - Stub testbench case overlap: 64 one-combination roads whose lookups
       meet the next event's end words, close cycle as in the reference.
   * - W-3
     - low
     - The first link of each stub is written and never read.
     - The store word is the second link, φ and z, 29 bits.
     - Every bit-exact case, and lint shows no unused store bits.
   * - W-4
     - low
     - The window of roads in flight leaves one cycle of margin against the
       pop-to-retire time, and the EBR figures of the documents were not
       updated.
     - The window is 16 roads against 14 cycles. The stub path uses 26 EBR.
     - Stub testbench cases single and model_dr2_fullrate with no idle cycle.
   * - W-5
     - medium
     - After the cap the remaining roads were popped one per cycle, which
       delays comb_end by up to 49 cycles and sends the worst event late at
       grade 7.
     - The remaining roads are skipped in one cycle, as for W-1.
     - Stub testbench case worst.
   * - W-6
     - low
     - A stub held through a burst of up to 49 lookups delays the end word
       behind it, so the close can come up to 9 core cycles late at grade 8
       and 16 at grade 7.
     - The link format puts the last stub at least 40 core cycles before the
       end word, which bounds the delay inside the latency margin. The
       hardware does not enforce it.
     - Stub testbench case overlap. The bound is listed as a known issue.

Reset tree and link clock phase
-------------------------------

The change that keeps the datapath running through a host-domain reset and
brings the link clocks back in their power-up phase after an edge-clock
restart was reviewed the same way before its RTL was written, using only the
requirements, the plan and this project's documents.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - ID
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covering test or run
   * - R-1
     - medium
     - A host reset of the receiving half of a toggle crossing while the
       toggle is odd gives a phantom count, and a reset RUN_START toggle a
       phantom REPHASE.
     - None needed. The counter and RUN_START toggles take no reset, and
       their host halves follow the synchronized toggle through the reset.
     - Top-level scenarios host_reset (odd EVENTS toggle, counters after the
       reset equal the frames after it) and host_reset_sync_late.
   * - R-2
     - medium
     - A host reset clears SELF_PHASED while the counter keeps a phase it
       found itself, so frames 20 ns off carry no sign.
     - SELF_PHASED clears only on RUN_START or REPHASE.
     - host_reset reads STATUS before and after the reset. Register file
       testbench check "host reset keeps SELF_PHASED".
   * - R-3
     - medium
     - The phase check samples the probe toggle within 0.02 ns of the link
       clock edge for some tree skews, so a start never settles or picks the
       other phase when hot.
     - Probe moved to 2.33 ns after the kept edge-clock edge, which centres
       the window for a launch of 0.36 to 1.0 ns and a skew of 0 to 2 ns.
       The skew is not in the Trellis database, so this stays an assumption
       and a listed weakness.
     - edge_start_tb swept over 0 to 3 ns of added link clock delay. The
       routed bound of the probe sample is 1.0 ns in the crossing check.
   * - R-4
     - medium
     - A host-domain reset alone has no source on the device, and synthesis
       merged the supervisor's reset chain with the host chain.
     - The supervisor's synchronizer keeps its own hierarchy. The documents
       state that host PLL loss of lock resets the host domain and the
       supervisor together, so a host reset alone is tested by forcing it.
     - host_reset, ref_dropout_a and ref_dropout_b.
   * - R-5
     - low
     - No access is planned in the first cycle after a host reset, and STATUS
       and the status pins could read unlocked.
     - STATUS bits 0 to 3, LANE_ALIGNED and the status pins come from
       supervisor registers or synchronizers without a reset.
     - host_reset reads ID, STATUS and LANE_ALIGNED and writes a bank pattern
       in the first cycles after the reset.
   * - R-6
     - low
     - A fallback for an ALIGNWD that does not slip depends on the oscillator
       offset, and a long ALIGNWD pulse can slip twice.
     - ALIGNWD is not used. STOP is released on the probe's rising edge on
       even attempts and its falling edge on odd ones, so a wrong phase is
       corrected by the next start.
     - edge_start_tb: 24 starts through relocks on one phase, 10 of them
       after a second attempt.
   * - R-7
     - low
     - The probe phase depends on the state of the feedback divider after a
       relock.
     - Both link PLLs feed back from the 125 MHz probe output.
     - prims_tb checks the probe and edge clock phases after a relock.
   * - R-8
     - low
     - The interface page omitted the static track lanes while the edge clock
       is stopped and the shortened CORE_RESET request after a host reset.
     - Both are stated in :doc:`interface`.
     - None beyond host_reset and the reference dropouts.
   * - R-9
     - medium
     - A four-stage supervisor chain beside the three-stage host chain is
       merged by synthesis into one, so forcing the host reset also resets
       the supervisor in the netlist.
     - The supervisor's synchronizer keeps its own hierarchy, which keeps all
       seven flip-flops.
     - Synthesis of clock_reset (seven flip-flops counted).

Closure changes
---------------

The changes that make the full design route (the duplicate removal's compare,
a shared eye scan and the floorplan figures) were reviewed the same way before
their RTL was written, using only the requirements and the changed plan.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - ID
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covering test or run
   * - DR-9
     - high
     - Four combinations of one track in consecutive cycles, all sharing
       layers. The third one's decision needs the second one's outcome a
       cycle earlier. Folding every outcome in flight as a mask puts a
       96-input reduction and the decision in that one-cycle loop, which
       reached 144 to 172 MHz, and registering it halves the rate and sends
       the worst event past 8 µs at 125 MHz.
     - Only the nearest outcome stays speculative, in a few masked variants.
       Older outcomes are decided and folded in as slot masks. The
       duplicate loop must keep 200 MHz out of context before the change is
       adopted.
     - Out-of-context run of fit_duplicates at 200 MHz on four seeds
       (``make fit-ooc-duplicates``), not yet run on the new kept list. Fit
       case "four combinations of one track in consecutive cycles, every χ²
       order" and the pair cases at distances 1 to 14 (``make
       fit-distances``).
   * - DR-10
     - high
     - One stub lane's pair is open at start-up. With one shared search that
       a lane holds until it is aligned, the dead lane scans forever, the
       other lanes of its side and the sync lane never train, the counter
       never phases and the slot sends no tracks.
     - A grant covers one pass, a failed pass returns the search, lanes are
       served in turn with the sync lane first, or only the scan timing is
       shared.
     - Top-level run dead_lane (``make tests-top-dead-lane`` in CI, and
       ``make tests-top-long``). Lane 7 is silent from power-up, every other
       lane must be aligned within the start-up bound and every frame must
       match the case dead_lane bit for bit. It fails on a copy of the scan
       that ends a pass at a member without an eye (``make
       tests-top-link-faults``). Link testbench case of a dead lane.
   * - DR-11
     - medium
     - Every lane of one side is lost at once by drift on its edge clock.
       With a serial search of 0.535 ms per pass the seventh lane is back
       after about 3.7 ms (750 periods), and no bound is stated.
     - The specification states the worst start-up and retrain times, and
       the sync lane is served first.
     - Top-level runs two_lanes (lanes 6 and 9) and side_right (lanes 6 and
       8 to 11 and the sync lane) in ``make tests-top-long``, with lane 7
       dead so that a pass is running. Every lost lane must read aligned
       again within the retrain bound, and every other lane's flags must be
       the model's, also in the 240 periods after the case. They fail on
       copies in which a lost lane restarts the other lane of its layer, or
       the dwell is half as long again (``make tests-top-link-faults``).
   * - DR-12
     - medium
     - The claimed saving was too large. The duplicate removal already
       compares once, its eight variants cost about 1,570 LUT4, and the
       compare itself is about 2,700 LUT4, not 2,000. The removals leave
       about 66 % of the LUTs, above the 51 % of run 4 that is known to
       route.
     - Figures corrected. The congestion map is read first, the changed
       netlist is trial-routed before regions are drawn, and further
       removals are listed if it does not route.
     - Trial route of the changed netlist with its utilization and routing
       time in a run record. Not yet run.
   * - DR-13
     - medium
     - Three candidates are compared directly where the pipeline holds four
       in flight. A candidate compared in the cycle in which the fourth
       writes a new slot misses it, and the same track is sent twice.
     - The in-flight count follows from the pipeline depth and is stated in
       the specification.
     - ``make fit-distances``: a later track at every distance from 1 to 14
       after one it duplicates, better, worse and tied, with idle cycles or
       new tracks between, across an event boundary and at the 48 cap, bit
       for bit against the model. Each case fails on at least one of five
       planted faults in a copy of the kept list: one direct compare fewer,
       the event test of the direct compares removed, the ended event's
       slots seen behind an end two cycles ahead, or cleared a cycle late,
       and an absent layer counted as shared (``make
       fit-distances-planted``).

Duplicate removal
-----------------

The kept list that writes a take-over into every slot of its duplicate set
and speculates on the nearest outcome only was reviewed before its RTL was
written, using only the requirements, the plan and this project's documents.
Its rule was also run as a cycle model against the model's duplicate removal
on every fit case and on random events at every DUP_SHARE.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - ID
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covering test or run
   * - D-1
     - medium
     - The area estimate of 3,500 LUT4 leaves out the 48 χ² compares (1,669
       today) and counts 240 for four direct compares that cost about 400.
       Recomputed, the kept list is about 5,600 LUT4, a saving of about
       2,650 rather than 4,750.
     - Figures corrected before the floorplan counts on them.
     - ``make fit-duplicates-resources`` on the new RTL, recorded in a run
       record. Not yet run.
   * - D-2
     - high
     - A plain equality of the 8-bit layer keys counts a layer that both
       tracks lack as shared. At DUP_SHARE 3, two five-layer tracks missing
       layer 0 and sharing two other stubs are taken as duplicates, where
       the model keeps both.
     - An absent layer is stored as one key and compared as another, so it
       never matches.
     - Fit case "five-layer tracks missing the same layer never share it, at
       every distance" and the random cases at DUP_SHARE 1 to 4.
   * - D-3
     - medium
     - A full flag loaded from the last bit of the slot thermometer lags one
       decision, so a 49th new track right behind the 48th takes a slot
       that does not exist instead of counting as track overflow.
     - The decision reads the thermometer bit itself.
     - Fit cases "the 48th and the 49th track, at full rate and spaced" and
       "the 48th track, then a duplicate of it or a new track at every
       distance".
   * - D-4
     - low
     - The slot-use bits are cleared only when the event end is decided. A
       candidate whose end marker is two cycles ahead of it would see the
       previous event's slots if the marker were ignored in that stage.
     - Every slot is ignored while the end marker is one or two cycles
       ahead.
     - Fit cases "last track of an event, first of the next at every
       distance, never folded" and "take-over at the end of an event".
   * - D-5
     - low
     - The cycle in which the filled bits of an ended event are taken was
       not stated. With the end on the last candidate and the next event's
       first candidate one cycle behind, a snapshot one cycle off gains or
       loses a track.
     - The snapshot follows the update of the end's own candidate and
       precedes the next one's.
     - Fit case "event ends with and after the last candidate, the next
       event repeats it".

Shared eye scan
---------------

The eye scan that runs all waiting lanes of a side in one lockstep pass, with
their records in LUT RAM, was reviewed the same way. No fault was found in its
grant rules or in its bounds. The pass length, start-up and retrain figures
were recomputed and agree.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - ID
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covering test or run
   * - E-1
     - low
     - The retrain bound was counted from the return of a good signal. A
       lane whose stream shifts but stays clean is detected by the comma
       timeout in up to 4,095 cycles, so with a pass running it is aligned
       again up to 33 µs after the stated bound.
     - The bound is stated from the later of the loss of alignment and the
       return of a good signal, and detection is given apart.
     - Top-level runs two_lanes and side_right measure from the start of the
       loss and add the 2 µs of silence to the bound.
   * - E-2
     - low
     - A lane that leaves reset one cycle after the scan unit misses the
       first pass, and start-up takes 2P + H (1.11 ms) instead of P + H.
     - The scan unit and the lanes leave reset in the same cycle, and the
       specification says so.
     - Top-level run dead_lane checks the start-up bound from the release of
       the link resets.
   * - E-3
     - low
     - A pass that starts while the lanes still see a disturbance reads the
       disturbed taps as bad and can set a lane near the upper edge of its
       eye, where wander makes it lose alignment again. Today's per-lane scan
       does the same.
     - None in this change. It is listed as a known weakness.
     - None.
