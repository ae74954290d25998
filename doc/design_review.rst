Design review
=============

The design plan was reviewed before design work began, by reading it against
the statement of work. Each finding was shown on a concrete case
that fails, in ordinary operation, at limits, errors and mode changes, or in
the budgets. The plan and the interface specification now carry every fix
below. Rows R1 to R12 are the main findings, L1 to L8 the lesser ones, and C1
to C6 came from a second reading of the plan.

The column "Covered by" names the test that must show each fix: a run of a
level's bench, a check of the sign-off command (by its check, mode and corner),
or one of the project's own scripts. A row stays planned until that test has
been made and passes.

Main findings
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 36 7 30 17 6

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - ``axi_clk`` at 23.529 ns is not twice ``clk`` (23.528 ns). The timer
       finds no common period and times every path from ``clk`` to
       ``axi_clk`` against a 1 ps window, so even a bare register-to-register
       path fails.
     - high
     - The SDC gives ``axi_clk`` exactly 23.528 ns, and the top's
       configuration lists the pair under related_clocks.
     - sign-off slack and sdc, ``func``, both corners, with no "no common
       period" warning in the timing log
     - planned
   * - R2
     - A 16-bit point saturates on ordinary signals. Four-sample gates at half
       scale (2,100 counts) give 8,400 a pulse, and the fourth pulse passes
       32,767.
     - high
     - The gate unit shifts the sum right by a per-channel scale and saturates
       it to 13 bits signed. Eight pulses then reach at most 32,760. A
       saturated gate sets the grating's flag and ``STICKY.sat``.
     - fbg_top bench, run r2
     - passes
   * - R3
     - A fiber with fewer than 256 gratings cannot be set up. 60 gratings with
       6-sample gates still need 256 gates, which do not fit in a
       1,088-sample pulse, and ``tlast`` counts 1,024 results.
     - medium
     - A grating count N per fiber drives the gate unit, the partition and the
       collector. The packet holds N[0] + N[1] + N[2] + N[3] words.
     - fbg_top bench, run r3
     - passes
   * - R4
     - One partition netlist is placed four times and knows no fiber number,
       so all four report the same fiber.
     - medium
     - The collector fills the fiber field from the port that it took the
       result from.
     - fbg_top bench, every run (fiber field of each word)
     - passes
   * - R5
     - A same-cycle valid and ready on ``res_`` across registered paths takes
       a result several times. Valid is seen at edge 1, ready returns at edge
       3 and valid falls at edge 4, so the top takes duplicates and ``tlast``
       comes early.
     - medium
     - The result port uses a toggle handshake (``res_req``, ``res_ack``).
     - fbg_top bench, run r5, and fbg_fiber bench, run stalls
     - passes
   * - R6
     - With two words of offset prefetch, four identical dense fibers bring
       every reader phase about and starve a channel for 1 to 4 cycles.
     - medium
     - Three words a channel.
     - fbg_top bench, run r6 (first offsets swept over 0 to 7 samples)
     - passes
   * - R7
     - A buffer swap sent at the end of the sweep overtakes the last gated sum,
       which arrives about 5 cycles later, so grating 255 of step 63 lands in
       the wrong buffer.
     - medium
     - The end-of-sweep marker travels down the feed behind the last sum of
       its sweep (see also C2).
     - fbg_top bench, run r7, and fbg_fiber bench, run swap
     - passes
   * - R8
     - A reset of one AXI side breaks the toggle bridge. ``axi_rst_n`` during
       a template read lets the late completion answer the next read with
       stale data. ``rst_n`` after AW and W are accepted loses the write and
       leaves BVALID low for ever.
     - high
     - While the ``clk`` side is in reset, the slave accepts nothing and
       answers accepted transfers with SLVERR. After ``axi_rst_n``, the
       ``clk`` side completes the operation in flight and ignores its
       completion. Both minimum reset lengths are specified.
     - fbg_top bench, runs r8 and resets
     - passes
   * - R9
     - With a synchronous partition reset, registers behind closed clock gates
       keep a pending result through reset and stay unknown at power-up.
     - medium
     - Each partition uses ``rst_n`` from a register of the top's reset tree
       as the asynchronous clear of its registers.
     - fbg_top bench, run r9, fbg_fiber bench, run reset, and the four-state
       reset simulation
     - passes
   * - R10
     - Holding ``mbist_en`` at 0 idles nothing in timing. A_BIST_EN has no
       arc, every BIST check is conditioned on the three BIST strobes and
       clocked by A_BIST_CLK, which had no source, so about 2,500 checks were
       unclocked.
     - high
     - The strobes reach the SRAMs through buffers only and are held at 0 in
       both modes, A_BIST_CLK is tied to the SRAM's clock net, and the
       read-back is registered (see also C4).
     - CI placement run and sign-off early run with no unconstrained
       endpoint, and sign-off constrained, both modes
     - passes in CI; partition sign-off constrained passes
   * - R11
     - In scan shift, a shifted 0 through a reset synchronizer resets every
       top register and clears the chains.
     - high
     - The synchronizer passes the reset pin when ``scan_mode`` is 1, and
       ``shift`` holds both resets at 1.
     - scan shift simulation through every chain, and sign-off crossings,
       both modes
     - scan shift passes; crossings planned
   * - R12
     - The SRAM input hold is 1.08 ns on A_DIN and A_BM, not 0.85 ns. A 0.9 ns
       clock advance leaves about 20 ps at the slow corner and misses once the
       clock slew passes about 0.17 ns. The top's SRAMs have no advance at all.
     - medium
     - The SRAM clock advance is a measured minimum of 1.0 ns slow and 0.45 ns fast, hold
       buffers make up any shortfall, and the top pads its SRAM inputs by
       about 0.9 ns slow.
     - sign-off slack (hold), ``func``, both corners, with the measured advance
       in the run record
     - partition passes (lead 1.903 and 0.808 ns, run fiber-7); top planned

Lesser findings
---------------

.. list-table::
   :header-rows: 1
   :widths: 4 36 7 30 17 6

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - L1
     - When LANES does not divide 32, the last pass computes lags up to 35,
       which would read template entries up to 98 of 96.
     - low
     - Lags of 32 and above are masked, and LANES is one of 4, 5, 6, 7, 8
       and 11.
     - fbg_fiber bench, run control
     - passes
   * - L2
     - A tie C[p] = C[p+1] gives an offset of exactly +0.5, and equal maxima
       need a rule.
     - low
     - The first maximum is kept, and the fraction holds +1024/2048.
     - fbg_fiber bench, run limits
     - passes
   * - L3
     - A path from an ``s_axil_`` input to an output needs 11.8 + 11.8 ns of
       the 23.528 ns period, and a combinational stream output eats into its
       5.3 ns.
     - low
     - Every ``s_axil_`` output comes from an ``axi_clk`` register, and the
       stream outputs come from registers.
     - sign-off slack, ``func``, both corners
     - planned
   * - L4
     - A write to the template, gate table or dark offsets while their unit
       reads them corrupts a sweep, and the outcome where two requests meet
       was unstated.
     - low
     - Those writes are refused with SLVERR unless the unit is idle, and the
       interface specification gives every outcome.
     - fbg_top bench, run mix
     - passes
   * - L5
     - A gate still open at the next trigger runs on into the next pulse.
     - low
     - It is closed at the trigger, its partial sum is used, and the grating
       is flagged (see C5).
     - fbg_top bench, run limits
     - passes
   * - L6
     - The order of the two samples of a cycle and the place of sample 0
       against ``laser_trig`` were unstated, so gate offsets were open by a
       sample.
     - low
     - The interface specification fixes both.
     - fbg_top bench, run workload, against the model
     - passes
   * - L7
     - Partition hold budgets taken from the far route would be too
       optimistic for the near partition.
     - low
     - The hold budgets come from the near partition's route.
     - sign-off slack (hold), both corners, and flat timing across both
       levels
     - planned
   * - L8
     - An outline sized before scan replacement is too small, because a scan
       flop is 16 um2 larger than a plain one.
     - low
     - The outline is fixed at RTL freeze from the area after scan
       replacement.
     - CI floorplan check (utilization in the channel)
     - passes in CI

Cases from the second reading
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 36 7 30 17 6

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - C1
     - Fiber 0 has N = 1 and the others N = 256. Fiber 0 finishes its
       correlation long before the others and presents its result of the next
       sweep while they still deliver the current one, so two sweeps mix in
       one packet.
     - high
     - Completion is per fiber. After a fiber's ``res_last``, the collector
       takes none of its results until all four fibers have finished the
       sweep.
     - fbg_top bench, run mix
     - passes
   * - C2
     - With P = 4 and gates spread to the end of a 544-cycle period, a new
       sweep follows its marker closely, and its first sums can be read, added
       or written back in the finished buffer.
     - high
     - Each sum carries its buffer select through read, add and write-back,
       and a buffer is handed to correlation only after its last write.
     - fbg_fiber bench, run swap, and fbg_top bench, run r7
     - passes
   * - C3
     - A reset of one domain, asserted asynchronously, can clear a bridge
       register between two edges of the other domain's clock. No timing
       check covers that path.
     - medium
     - Both edges of each reset are synchronized. Assertion then also falls
       on a clock edge, and every bridge path is a timed synchronous path. The
       minimum reset lengths include these cycles.
     - fbg_top bench, run resets, and sign-off slack (recovery, removal),
       ``func``, both corners
     - bench passes; sign-off planned
   * - C4
     - Case analysis removes every BIST check in both modes. The BIST paths
       are therefore never timed or hold-repaired.
     - medium
     - A separate timing run releases the BIST strobes at a test clock of
       20 MHz (50 ns), and setup and hold are repaired on those paths at
       every corner.
     - BIST timing run, both corners (``make bist-timing``,
       ``make bist-timing-top``)
     - partition passes (635 endpoints, hold +0.057 ns fast); the top's
       ECO repairs hold on these paths, and after its last reroute 7 SRAM
       BIST pins miss hold by up to 0.250 ns (open)
   * - C5
     - A gate that has not opened by the next trigger adds nothing, so the
       point keeps stale data from an older sweep, which is reported as valid.
     - high
     - A late, truncated or missed gate marks its grating and all above it
       invalid through the end-of-sweep marker, which is sent at the end of
       every sweep.
     - fbg_top bench, run limits, and fbg_fiber bench, run flags
     - passes
   * - C6
     - A grating count written after a stop, while the last sweep is still in
       correlation, changes N for that sweep, its result count and its
       ``tlast``.
     - medium
     - N, P and PERIOD are latched at each sweep's first trigger and travel
       with the sweep, to the partitions with ``ctl_start`` and
       ``ctl_count``, and back to the collector as ``res_last``.
     - fbg_top bench, run mix
     - passes
