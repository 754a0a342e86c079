.. ---------------------------------------------------------------------------
.. design_review.rst : faults found in the design and their fixes
.. ---------------------------------------------------------------------------

========================
annan-gemm design review
========================

The following table lists each fault found by working concrete cases through
the engine's design, with its severity, its fix and the test or run that
covers it, where bench runs are named by their ``+test`` value.

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 31 20

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covering test or run
   * - R1
     - A job of three 32-token passes with 32 slots at full host rate. Pass 2
       reaches row 0 about 17 beats after its bank is freed, so its first
       tokens compute with the weights and slices of pass 0.
     - high
     - ``act_ready`` rises for a pass only after its whole weight set, up to
       ``wl_tlast``, has been written. The load window then limits
       throughput only.
     - short_passes, with an assertion that no pass reads a bank or slice
       before its set is written
   * - R2
     - ``rst_n`` falls in mid-traffic. ``act_ready``, ``wl_tready`` and
       ``res_tvalid`` stay high for two cycles after the synchronized reset
       asserts, and a 40-beat weight set cut by the reset is later closed by
       an unrelated ``wl_tlast``.
     - high
     - The handshake outputs go inactive in the cycle in which the
       synchronized reset asserts. The stream partners are reset with
       ``rst_n``, and a pass, set or packet cut by the reset is lost.
     - core_reset
   * - R3
     - The top's registers, balanced to the tile clock pins, clock a whole
       tile tree (about 250 ps) before the tile flops. Hold from feeder to
       tile fails at FF by 60 to 120 ps on about 1,200 pins, and the skew
       passes 100 ps.
     - high
     - The tile's insertion is planned at 250 ps and the engine tree at
       300 ps. The top's registers are balanced to the tile flops, with each
       tile pin's insertion taken from the tile's Liberty model.
     - ``scripts/flat_timing.sh`` at SS and FF with OCV,
       ``scripts/clock_report.tcl`` for every port register, sign-off timing of
       ``gemm_engine``
   * - R4
     - A spine 40 um wide breaks the rule of plain channels of at most 10 um
       between tiles.
     - high
     - The spine is a channel of at most 10 um with repeaters and clock
       buffers only. The bus runs on M5 in it and on M7 over the adjoining
       tile edges, with stage 1 in the north band and stages 2 and 3 in the
       south band. The up-projection macro moves to the west column.
     - ``scripts/check_floorplan.tcl`` (every gap between tile instances),
       sign-off timing of ``gemm_engine`` (slack and slew on the bus)
   * - R5
     - The up-projection macro has one port. A beat during a drain either
       takes the drain's read cycles or replaces a slot's weights while the
       draining job still uses them. An up-projection packet ending in
       ``wl_tlast`` also closes a pass's weight set.
     - medium
     - The drain owns the port. Up-projection beats are held from the first
       token of a final pass until the drain's last read, and they never form
       or end a weight set.
     - upproj_drain
   * - R6
     - ``presetn`` alone clears one half of the toggle handshake between the
       clocks, and the core then applies a write of 0 to address 0 that never
       happened. With ``rst_n`` alone, an APB write completes while its
       target is in reset.
     - medium
     - Each domain's reset state crosses to the other, and either reset holds
       both halves of the handshake in reset. APB accesses during a core reset
       complete with ``apb_pslverr``. The minimum reset lengths cover both
       halves.
     - apb_reset
   * - R7
     - A core reset clears the vector bus valid, so the vector unit loses
       beats and the bus latency varies.
     - medium
     - The bus stages have no reset. Their valid is flushed from
       ``vb_in_valid`` within three cycles, which the minimum core reset
       exceeds.
     - vector_bus, four-state reset simulation for ``vb_out_valid``
   * - R8
     - A 65th token, or a later pass longer than the first, wraps the token
       index onto token 0. A pass of exactly L tokens reads address 0 in the
       cycle in which that address is written.
     - medium
     - A pass never exceeds 64 tokens, because its 64th token ends it. The
       first pass sets the token count, and a later pass of another length is flagged. After a
       pass of L tokens or fewer the next pass waits for the last write, with
       L = 2. The drain starts after the final pass's last write.
     - pass_lengths, with the macro models' same-address check on
   * - R9
     - A tile of 50 to 60 um at 60% utilization holds at most 2,160 um2 of
       cells, but 27,000 cells with 2,400 to 3,000 scan flops need 2,600 to
       3,400 um2. The engine grows, and the clock path from root to tiles
       grows with it.
     - medium
     - The tile is planned at 66 to 75 um a side and the engine at about 320
       by 350 um. The first synthesis sets both.
     - cell area of the first synthesis against 60% (``runs/``),
       ``scripts/check_floorplan.tcl``, ``scripts/clock_report.tcl`` at SS with OCV
   * - R10
     - SRAM clock pins connected after clock tree synthesis add about
       1,300 fF that the tree was not sized for. Leaf delay rises from 54 to
       118 ps, the slew nears the macro's 227 ps limit, and about 2,200 SRAM
       inputs then need hold padding.
     - medium
     - The SRAM clock pins are sinks of the register tree, one 50 fF sink per
       register file, balanced with the registers it talks to. The hold
       padding is counted in the top's cell estimate.
     - sign-off's electrical check of ``gemm_engine`` (slew at every SRAM
       clock pin against the macro's 227 ps limit), sign-off timing of
       ``gemm_engine`` (hold at FF on the SRAM inputs)
   * - R11
     - The count of signals that jump the spine left out ``act_bank`` and the
       scan chains, giving 664 instead of 4 x (169 + K).
     - low
     - The count is corrected to 692 with K = 4 chains per tile.
     - ``scripts/check_floorplan.tcl`` (nets that cross the spine)
   * - S1
     - Tile rows 1 and 2 are fed from opposite bands, so their clock branches
       meet only at the root. With 5% OCV on branches of about 300 ps and
       20 ps of skew between neighbouring clock pins, a north input needs
       about 50 ps of hold allowance at SS, but the tile was padded for only
       20 ps.
     - high
     - The tile's north input minimum delays carry a 50 ps allowance at every
       corner, and the tile pads those paths inside.
     - sign-off timing of ``gemm_tile`` (hold at FF with these constraints),
       ``scripts/flat_timing.sh`` on the assembled array
