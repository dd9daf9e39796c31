Saraghrar-SWS design review
===========================

The plan was reviewed by working concrete cases through it, which found faults
R1 to R9, and S1 to S6 were found later in the same way. Finding A5 changed
the floorplan, and the revised floorplan and its power grid were reviewed the
same way, which found V1 to V6. The anchored placement of runs P13 to P16
(bank registers beside their pins, the reconstruction stages at the west and
east edges, Metal5 over the banks held to its free tracks) was reviewed
against the specification alone, which found W1 to W7. The ring registers'
BIST status and their view of a core reset alone were reviewed the same way
after they were changed, which found X1 to X6. Every fault is fixed in the specification or
has its reason for no fix, and the last column names the testbench run
(``+test=NAME``), model or check that covers it, with "planned" where that
check needs the routed design.

.. list-table::
   :header-rows: 1
   :widths: 20 33 7 25 20

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - **R1** Per-bank arbiters split a read's banks between the two full-resolution
       ports.
     - ``rd_full0`` reads row 0 at x 8, which moves the priority of banks 1
       to 3 but not of bank 0. When both ports then want banks 0 to 3, bank 0
       grants ``rd_full1`` and banks 1 to 3 grant ``rd_full0`` every cycle,
       and neither read ever issues.
     - high
     - One arbiter per bank set grants the whole set in one decision, with
       one alternating priority bit, and the fill is one of its requesters.
     - run ``conflict``, and the read-pipeline Murphi model
   * - **R2** A slot did not record its column, so a port ahead of the others read
       an old column.
     - The quarter port, two macroblocks ahead, asks for column 15 in slot 5.
       The slot still holds column 5, open because the full ports have not
       released it, and the port reads it.
     - high
     - Each slot records its column number, and a read needs its slot to hold
       column ``base + r`` and to be open at the port's level.
     - run ``ahead``, and the slot-protocol Murphi model
   * - **R3** BIST granted cycle by cycle breaks the macro's ``A_BIST_EN`` rule and
       leaves test data in the window.
     - A fill write to F0 granted in one cycle and BIST in the next changes
       ``A_BIST_EN`` next to an operation, which the macro forbids. After the
       March the banks hold zeros while the slots still read as open.
     - high
     - BIST is an exclusive mode entered by drain, idle, switch and idle, and
       left in reverse, inside a window restart. ``A_CLK`` and
       ``A_BIST_CLK`` share one gated clock.
     - run ``bist``, with the RTL assertion on the idle cycles around
       ``A_BIST_EN``
   * - **R4** A core reset alone or a column of the wrong length misaligns every
       later column.
     - After a core reset at beat 37 the source goes on with beat 38, which
       the fill takes as row 0, so every later column is spliced from two. A
       79-beat column leaves a half row unpaired and shifts every later half
       and quarter column by a row.
     - high
     - A column is accepted only with ``fill_tlast`` on its 80th beat. After
       a core reset or a framing error the fill drops beats until
       ``fill_tuser``, and the decimators' pairing is cleared.
     - run ``framing``
   * - **R5** Valid-gated reconstruction stages hold valid high for ever.
     - One beat followed by idle cycles. Stage 1's gate closes with valid
       still 1, and stage 2, enabled by it, reloads the same beat every
       cycle.
     - high
     - The valid bits run on the free-running clock, and only each stage's
       data bits are gated by its input valid.
     - run ``recon``
   * - **R6** A core reset drops reconstruction beats.
     - The bus has no ready, so beats sent while a core reset clears the
       valid bits, and during the synchronizer's release, are lost.
     - medium
     - The pipeline is on no reset, and its valid bits are known two edges
       after the clock starts.
     - run ``recon``
   * - **R7** ``scan_enable`` and ``scan_phase`` miss their 16 ns budget in test
       mode.
     - Group 3 shifts at 30 ns and the capture pulse comes at 40 ns, so
       ``scan_enable`` has 10 ns to settle. A ``scan_phase`` output that
       changes every 10 ns has about -6 ns of slack against a 16 ns output
       delay.
     - high
     - ``scan_enable`` is registered on ``test_clk``, every change is
       followed by a dead frame, and ``scan_frame``, toggled on the group 0
       clock, replaces ``scan_phase``.
     - sign-off timing in shift and capture, and the final-netlist
       shift-capture-shift simulation, both planned with the routed netlist
   * - **R8** 257 reconstruction pins do not fit on Metal3 at the corridor's
       height.
     - Metal3 tracks are 0.48 um apart, so the 110 um corridor holds 229 of
       the 257 pins on each of the west and east edges.
     - medium
     - The pins alternate between Metal3 and Metal5, 129 and 128, in about
       62 um.
     - floorplan check in CI (pin sides and layers)
   * - **R9** SRAM input hold takes most of the hold-buffer budget.
     - At the slow corner ``A_DIN`` needs 1.05 to 1.22 ns of hold and
       ``A_ADDR`` 0.85 to 1.38 ns, against about 0.3 ns from a register at
       the pin. Padding the 816 pins takes about 1,700 delay cells, 6% of the
       cell area against a 10% limit.
     - medium
     - Each macro's clock pin is clocked about 0.8 ns ahead of its bank
       registers, which the negative setup allows and the read path gains
       from. ``A_BM`` is tied high.
     - hold-buffer area script and sign-off hold at both corners, planned
       with the clock tree
   * - **S1** A port that finishes a row early loses a release.
     - The port releases columns that the fill has not delivered yet. With
       such releases ignored as errors, its base stays a column behind and
       every later read returns pixels 16 to the left.
     - high
     - Releases are counted in order whether or not the column has arrived,
       and only a release beyond 18 columns ahead of the oldest column is an
       error.
     - run ``ahead``
   * - **S2** A BIST start hangs behind an accepted read.
     - A read accepted before the start waits for a column that is still
       loading. The start stops the fill, so the column never opens and the
       drain never ends.
     - high
     - The start answers queued requests with zero data and drops the
       partial column, and the engine waits only for reads already issued.
     - run ``bist``
   * - **S3** Recovery from a framing error returns wrong pixels or hangs the ports.
     - After a short column the fill waits for ``fill_tuser``, but the slots,
       bases and queued requests still describe the old row. Reads either wait
       for columns that never come or read new pixels under old column
       numbers.
     - high
     - A framing error starts a window restart. Every slot is freed, queued
       requests are answered with zero data, and ``rd_restart`` stays high
       until the next ``fill_tuser`` beat, which becomes column 0 with every
       base at 0.
     - run ``framing``
   * - **S4** A ``scan_enable`` change in mid-frame leaves the groups with different
       shift counts.
     - ``scan_enable`` falls between the pulses of groups 1 and 2, so groups
       0 and 1 have shifted once more than groups 2 and 3 when the capture
       comes, and half the chains are offset by one bit.
     - high
     - ``scan_enable`` is sampled once a frame at the phase-3 edge and reaches
       the scan flops and the gates together at the frame boundary.
     - the clocking test ``tests/clocking_tb.sv``, and the final-netlist
       shift-capture-shift simulation, planned with the routed netlist
   * - **S5** A reset of one domain alone can start an unrequested BIST run.
     - ``start`` is left at 1 after a finished run. A core reset clears the
       core's copy of it, and the synchronized 1 that follows looks like a
       new rising edge, so a run starts and empties the window.
     - medium
     - The start is a level with an acknowledge. The core takes it only after
       seeing it low since its reset or its last run, and a ring reset only
       drives it low.
     - runs ``core_reset`` and ``ring_reset``
   * - **S6** The base of a request accepted together with a release is undefined.
     - An engine offers its last request of a column in the cycle of the
       release. Nothing says whether it reads the old or the new column, so
       the engine and the testbench can differ by 16 pixels.
     - medium
     - The request uses the old base.
     - run ``errors``
   * - **A1** The command byte leaves the ring node before its hop byte
       arrives.
     - A node serves a packet when its hop byte is 0, but the command byte,
       whose bit 7 marks the packet served, has already been registered
       toward the output one cycle earlier.
     - low
     - Bit 7 of the outgoing command is set in the cycle that the hop byte
       arrives, a short path from ``cfg_in_data`` to ``cfg_out_data[7]``
       inside the 20 ns ring cycle.
     - run ``ring``, and sign-off timing of the ring ports
   * - **A2** A core reset can make a held ``start`` look new.
     - ``start`` stays 1 after a run. A core reset clears the core's
       synchronizer to 0, which the BIST engine would read as ``start`` low
       and arm itself on, so the 1 that follows starts a run.
     - medium
     - ``start`` crosses inverted, so a cleared synchronizer reads as 1 and
       the engine stays disarmed until software writes 0.
     - run ``core_reset``
   * - **A3** The macro switches its clock pins with ``A_BIST_EN``.
     - ``A_CLK`` and ``A_BIST_CLK`` are selected inside the macro by
       ``A_BIST_EN``, so a change while the clock runs could clip a pulse.
     - low
     - The macro clock is gated and runs only in cycles with an operation,
       so ``A_BIST_EN`` changes with both pins low, and the idle cycles
       before and after it pass without an edge.
     - run ``bist`` with the RTL assertion on the idle cycles
   * - **A4** Counterexamples of the protocol models on broken variants.
     - Without the column-number compare, without retirement waiting for
       queued reads, with a column opened when its last beat is only
       buffered, with BIST taking issued reads, or with too few column-number
       bits, a read returns the wrong column.
     - high, if built that way
     - None needed in the design, which has none of these. Each case is a
       directed test.
     - runs ``ahead``, ``conflict``, ``backpressure``, ``bist`` and
       ``errors``
   * - **A5** The macro rows have too few upright tracks for the wires that
       cross them.
     - The plan counted about 850 wires across the busiest row. The placed
       block has 1,331 to 1,717 nets across each macro row, because the fill's
       write data reaches every bank and many bank registers sit away from
       their macros, against about 1,900 upright tracks in the two gaps and
       on TopMetal1.
     - high
     - The banks stand upright in back-to-back pairs along the north-south
       flow, with channels of about 200 um between the pairs, so no bus
       between the fill, the banks and the ports crosses an SRAM. The
       revised plan was reviewed again (V1 to V6).
     - runs G5 and the congestion record (old floorplan), the floorplan check
       in CI, and the global route of the new floorplan
   * - **V1** Metal5 over the upright banks is not free.
     - Every Metal4 supply stripe of a turned bank gets a via stack to each
       TopMetal1 strap of its net, and each stack leaves a Metal5 pad. The
       stripes repeat every 5.6 um, so a wire that crosses a bank loses about
       60% of the Metal5 tracks, leaving about 645 over a 256x64 column
       against the 1,600 the plan counted, while the reconstruction bus and
       the port crossbars need about 770.
     - high
     - Every second stripe of each net keeps its stacks (over 30 a net and
       bank), and the horizontal tracks move to the 0.42 um cell grid, so a
       256x64 column has about 1,290 Metal5 tracks. The pairing of V2 keeps
       the crossbars in the north band. Since run G19 only every fourth
       stripe keeps its stacks, each with a Metal5 pad 1.46 um high in place
       of 2.6 um, so that 85% of the tracks cross a column clear of them
       (70% before).
     - flow check of the bank supply vias (with its fault case), global route
       of the new floorplan, runs G18 to G20 (``runs/closure.rst``)
   * - **V2** The north band cannot carry the full-resolution crossbars across
       its middle.
     - With the even-row banks in the west pairs and the odd-row banks in the
       east pairs, both ports need data from both halves, so about 552 nets
       cross the middle of the north band, where about 570 tracks are free.
     - medium
     - Each pair holds the even-row and the odd-row bank of one position (F0
       with F4, F1 with F5, F2 with F6, F3 with F7), so the set select sits
       above the pair and about 296 nets cross the middle.
     - floorplan check, global route of the new floorplan
   * - **V3** The channel count leaves out the BIST buses and the quarter
       banks' traffic.
     - Counting the BIST write data and the compare data as buses of their
       own, channel 1 carries about 745 nets on about 830 free tracks.
     - medium
     - The BIST write data is one broadcast background, and the compare moves
       into the banks, so one mismatch bit a bank returns to the engine.
     - runs ``bist`` and the BIST fault test, global route of the new
       floorplan
   * - **V4** The block is not 1.8:1.
     - The core was 1.8:1 but the die, with 10.08 um margins all round, was
       1.788:1.
     - low
     - The die is 1.8:1. The north and south margins are one row at the
       bottom and at least 3.5 um at the top, enough for the pins.
     - floorplan check (aspect of the die)
   * - **V5** The top metals and Metal5 fall below the minimum density.
     - TopMetal1 straps of 6 um every 30 um cover 20%, TopMetal2 pairs of 6 um
       about 20%, against a minimum of 25% in 200 um windows, and Metal5 over
       the upright banks holds only via pads.
     - low
     - TopMetal1 straps are 8 um (27%) and TopMetal2 straps 16 um (60%),
       which also lowers the shift-mode IR drop. Metal5 density over the
       banks depends on the routing and is judged by sign-off's DRC.
     - sign-off DRC
   * - **V6** Metal5 is in the grid only over the quarter banks.
     - The requirement names Metal5 as a grid layer, but the revision puts
       Metal5 straps only over Q0 and Q1, 3.4% of the core.
     - low
     - None. Metal5 is the only free layer across the upright banks, so
       straps there would take back the tracks that V1 recovers. The grid
       uses Metal5 for the quarter banks' straps and for the via stacks that
       join every upright bank to TopMetal1.
     - not checked, stated in the specification
   * - **W1** The read-data registers and the quarter banks' registers were
       not anchored.
     - Every ``A_DOUT`` pin reaches its register through the two gates of the
       test bypass, and the first anchor rule took only a flop on the pin's
       own net, so 294 of 512 full-bank read registers sat across a pair,
       292 um from their pins on median (P13). The quarter banks keep their
       own orientation and were left out: their read registers sat 540 um
       from their pins on median.
     - high
     - The rule follows an output pin through up to two gates to the data
       input of a flop (640 more anchors), and the quarter banks' cells are
       anchored in the rows above their north-facing pins (282 more).
     - runs P15 and P16 (P16 anchors the quarter banks too)
   * - **W2** The Metal5 reserve over the banks was tighter than intended.
     - A region adjustment applies to what the layer adjustment leaves, so
       0.4 after 0.15 left 51% of the tracks, below the 70% that the supply
       stacks leave free, and the global route of that setting did not end
       its overflow passes.
     - high
     - A reserve over the banks, per bank or per pair, sent the crossing
       nets round through the channels and multiplied the overflows (2,653
       to 7,964 against 479 without it), so global routing keeps no reserve
       of its own over the banks and the gap between what it promises there
       and the free tracks stays open.
     - runs G15a to G16e (``runs/closure.rst``), the crossing table of
       ``tools/route_crossings.py``
   * - **W3** The anchored registers' input gates are not anchored.
     - The write-data select gate of F7 sat in the south band near channel 2,
       and its net climbed channel 2 and crossed three pairs at y 890 um
       (-0.197 ns before the tree).
     - medium
     - None in placement: anchoring the gate would move the long wire to its
       inputs. The Metal5 reserve makes global routing take such nets along
       the band and up the bank's own channel, and repair after global
       routing buffers them.
     - run G16d (Metal5 crossings) and G17 (slack after repair)
   * - **W4** The reconstruction stages at the edges may need hold delay at
       the input.
     - Stage 1 sits a median 4.8 um from its pins, so a path from
       ``recon_in_data`` is one input buffer against a tree insertion of
       about 1.5 ns. Setup of the 2.2 mm hop has 5 ns to spare (two
       ``buf_8`` repeaters a bit, in channels 1 and 3).
     - low
     - The input ports are timed with a minimum delay of 0 against the mean
       clock arrival, and hold repair puts any delay cells in the west
       channel.
     - run G17 (flow's view, estimated: hold +0.013 ns at the fast corner
       over every path); sign-off on run R20: hold met in every mode at every
       corner
   * - **W5** The east edge channel is tight.
     - It is 70.8 um wide against 85.6 um in the west, and after detailed
       placement it is 57% full, 60 to 80% between y 320 and 680 um, against
       a density of 0.45 elsewhere.
     - medium
     - Anchors packed from both ends of a row never overlap. After the tree
       and the repair at global routing the east channel is 80.2% full
       (94.2% between y 320 and 680 um) and the west one 78.3%, so the edge
       channels stay a congestion risk and the reconstruction stages need
       more room, for example two rows of anchors per bit pair spread over
       the whole zone height.
     - run G17 (cell area in the channels); open. On run R20 the router
       took reconstruction outputs over F7 on TopMetal1 and Metal5 from the
       full east channel, about 1,000 of its markers over F3/F7 at y 300 to
       600 um
   * - **W6** Bank read-clock branches follow the misplaced read registers.
     - With F5's read registers spread from x 887 to 1333 um, its gated read
       clock crossed the half-bank pair.
     - low
     - Fixed with W1.
     - run C16 (clock report not yet read)
   * - **W7** The reconstruction flops at the edges are far from the supply
       taps.
     - The middle of each edge strip is about 720 um from the nearest supply
       pin, and about 20 flops a 40 um band switch with the bus.
     - low
     - None yet.
     - static IR of the workload on run R20: 0.378% on VDD and 0.404% on
       VSS, the worst nodes in channel 1 and channel 3, not at the edges

   * - **X1** A late ``done`` of a stopped run is read as the next run's.
     - A passing run. ``start`` 0 is written about 10 ns before the core's
       ``done``, the core still finishes, and the ring captures ``done``
       after the write. The next run's write of ``start`` 1 does not clear
       it, so the first poll of a run on a failing memory reads 0x03 (done,
       no fail) with zero results.
     - high
     - The ring opens a run with the write that raises ``start``, which
       clears the results, and takes a ``done`` only after a rise of
       ``busy`` within the open run. A write of ``start`` 0 that ends an
       open run sets ``abort``.
     - bench ``bist`` (stops from 8 ns before to 37 ns after the core's
       ``done``, then a failing run)
   * - **X2** The ring used its copy of the core reset, asserted
       asynchronously, as data.
     - A core reset clears a failing run's results just before the ring's
       capture edge and reaches the ring's copy just after it: ``done`` with
       fail 0 and zero flags. Skew between the copy's loads can also leave
       neither ``done`` nor ``abort``.
     - high
     - The copy is synchronized again before use, and a captured ``done``
       is kept only if no core reset is seen in the next three ring cycles.
     - reasoning, since the case needs gate delays to simulate. In zero
       delay, core resets from 80 ns before to 88 ns after ``done`` gave
       ``abort`` or ``done`` with the right results in a bench of the
       review's own (not kept), and bench ``core_reset`` checks one at
       ``done``
   * - **X3** The abort of a cancelled run lands on the next run.
     - ``start`` 0 and ``start`` 1 in consecutive packets mid-run. The busy
       fall of the stopped run reaches the ring after the second write, so
       the new run reads 0x09 and ends 0x0A.
     - medium
     - ``abort`` is set by the write of ``start`` 0 itself (X1).
     - bench ``bist`` (both writes back to back, with and without a read
       between them)
   * - **X4** A core reset that ends just before the opening write gives
       ``done`` and ``abort`` together.
     - The core leaves reset while ``start`` is crossing, sees it low, arms
       and takes it. The ring has set ``abort`` and then also takes the
       run's ``done``: 0x0A.
     - medium
     - A run ended by a core reset is closed on the ring side, so its
       ``done`` is never taken. The interface description says the core may
       still run the March.
     - bench ``core_reset`` (releases from 58 ns before to 17 ns after the
       opening write)
   * - **X5** A start written before the core clock runs is lost without
       ``abort``.
     - Power-up with both resets released and ``core_clk`` stopped. The
       ring's copy of the core reset is released by the ring clock alone, so
       a write of ``start`` 1 sees no reset. The core wakes with ``start``
       high, never arms, and ``BIST_STATUS`` reads 0x00 for ever.
     - low
     - The copy is cleared by the core's synchronized reset, which stays
       low until the core clock has run, so the run ends with ``abort``.
     - bench ``core_reset`` (start written under a held core reset, and
       with the core clock stopped through both resets)
   * - **X6** The floorplan check and the capture constraints miss the new
       synchronizer.
     - ``u_core_reset_ring_sync`` is on the ring's root clock, so the flow
       leaves it out of the chains, but the floorplan and scan check did not
       list it as left out by design, and the capture-mode false path from
       the reset ports did not reach its reset pins.
     - low
     - Both list it.
     - ``make flow-check`` in CI; sign-off ``slack`` in capture mode on the
       routed block (not yet run)
