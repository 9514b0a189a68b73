Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and read only the requirements and the plan. Each finding below was shown with
a concrete failing case. The plan was fixed as the table says, and each row
names the test or run that covers it. Bench runs are named by their
``+test=`` plusarg.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The first floorplan (900 + 400 + 900 by 745 + 30 + 745 + 130 um) did
       not fit the 2,179 x 1,634 um outline that 52% utilization gives; the
       trunk slots beside the keep-out shrank to 7.9 um.
     - medium
     - The spine is at least W/6 plus two 25 um trunk slots, and the
       partition outline is derived from the die. The 784.48 um history
       macro floors the die width near 2,100 um; a narrower outline redraws
       the floorplan.
     - floorplan check in CI (keep-out clearance, trunk slots); utilization
       at RTL freeze
   * - R2
     - Hold on the 256x64 and 64x64 data and mask pins is 1.03 to 1.05 ns at
       slow, not 0.85 ns, and one delay cell after a 0.30 ns clock-to-output
       does not cover it.
     - medium
     - Hold is read per pin from the Liberty. Each dynamic data and mask net
       has room for two delay cells at the pin edge. The history sample is
       repeated on its four data groups and its mask comes from four group
       nets, so delay is added once per net. The other macros tie their masks.
     - hold slack at slow and fast in sign-off; the hold-buffer share report
   * - R3
     - TopMetal2 and the Metal1 rails are both horizontal, so the top's cells
       and the filter SRAM's vertical Metal4 supply pins had no power path.
     - medium
     - The top's own region gets TopMetal1 and Metal5 straps, with one Metal5
       strap inside the filter macro's VDDARRAY! band.
     - grid and ir checks of sign-off at caf_top
   * - R4
     - With a reset synchronizer on hresetn an AHB write in the first cycle
       after release met flops still in reset and was dropped with OKAY; a
       pair with tuser in the first clk cycles after rst_n was lost the same
       way.
     - high
     - Both resets are used without synchronizer stages in their own domain,
       with recovery and removal timed.
     - ``first_cycle`` (a write and a tuser pair in the first cycle after
       each reset), ``core_reset``, ``ahb_reset``
   * - R5
     - A reset of one domain alone replayed a start (four-phase handshake) or
       created one (toggle handshake).
     - high
     - Either reset clears both sides of every crossing through a reset
       synchronizer into the other domain, so it cancels a pending start.
     - ``reset_sweep``
   * - R6
     - A pipelined parameter write landing inside the core's capture window
       gave a mixed set, such as lag start 180 with stride 12 (largest lag
       363).
     - medium
     - A start copies the parameters into a holding register that changes
       only on an accepted start; the core reads only that register.
     - ``first_cycle`` (a start followed back to back by a parameter write)
   * - R7
     - The power-cell clamp cannot be reached, since a cell stays below 2^31.
     - medium
     - None in the design, since saturating cells are required. The plan
       states the bound, coverage excludes the clamp with that reason, and a
       mutant drawn there is listed as a survivor with it.
     - the plan, section Magnitude and power cells; the coverage exclusion
   * - R8
     - A scheduler planning four lanes against a three-lane partition left
       lags out of the grid.
     - medium
     - ``LANES`` is defined once in ``caf_pkg``, which gives ``caf_part`` its
       default and the scheduler and register checks their rules.
     - ``grid`` (refusal at stride ``LANES`` - 1, read from the package)
   * - R9
     - With stride below ``LANES`` one lag appeared in several cells with
       equal sums, which the tie rule could not order.
     - medium
     - Stride at least ``LANES`` in the scheduler and the register checks;
       ties ranked by lower global subband, then lower lag.
     - ``grid``
   * - R10
     - Without its instance number a partition ranked local subbands against
       its neighbour's wrongly.
     - medium
     - Input ``part_id``, tied per instance; entries carry the global
       subband.
     - ``ties``
   * - R11
     - With warm-up 6 and a grid reaching lag 192 the first dwell segment read
       B samples whose filter taps held the previous window.
     - medium
     - Warm-up at least ceil((largest lag + 3) / 32) segments, and a start
       below that is refused.
     - ``grid`` (largest lag just after a window switch; refusal one below
       the floor)
   * - R12
     - When the first needed sample is not the last of a word, a cluster
       needs two history words at its start, and a read takes two cycles
       through the pin-edge flops.
     - low
     - Both words for the next cluster are preloaded into a second register
       pair while the history port is idle.
     - ``workload``, ``grid``, ``dwell`` (every lag against the model)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The subband mask never reached the partitions, so a strong signal in
       an excluded subband filled the list and pushed out the subbands that
       were searched.
     - high
     - The window's mask goes to each partition with its lag grid, only cells
       of enabled subbands enter the sorter, unused entries are invalid, and
       an empty mask is refused.
     - ``mask``, ``grid`` (empty mask refused)
   * - S2
     - hresetn alone just before the core copied the parameters cleared the
       holding register, so the core could load a half-cleared set.
     - high
     - The holding register is in no reset and changes only on an accepted
       start. Every cross-domain clear asserts and releases on the receiving
       clock.
     - ``reset_sweep``
   * - S3
     - A start written while rst_n held the AHB side of the crossing clear
       was answered OKAY and lost.
     - medium
     - Such a write gets the ERROR response and sets the refused flag with
       its own reason.
     - ``core_reset``
   * - S4
     - After hresetn alone the old search's completion was taken for a new
       search's result.
     - medium
     - The AHB side raises done only for a search whose start it saw
       acknowledged since its last reset, and the core takes a new start only
       after the previous completion was handed over. The old search's
       candidates still leave.
     - ``ahb_reset``
