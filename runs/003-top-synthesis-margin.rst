003: synthesis margin at the top
================================

With the scan ports out of the functional timing, the top's worst placed
paths were in the solver, in the first products of the determinant and of
the window sums::

   -0.501  u_solver.u_det.operand_y[4] -> u_solver.u_det.square_low[28]
   -0.447  u_solver.u_corr_update.x0[1] -> u_solver.u_corr_update.cross0[22]
   -0.415  u_solver.u_corr_update.x0[0] -> u_solver.u_corr_update.square_delta[22]

Synthesis had met 7.5 ns by its own estimate (+0.12 ns), but at the real
period it maps these multipliers with small, slow adders, which leaves no
room for the wires and the derates of placement. We now synthesize the top
with core_clk 1.0 ns inside its period (the extra setup uncertainty is set
in the synthesis script only, so every sign-off constraint is unchanged).
That cost 249 cells (20,195 to 20,444) and brought the placed top within
the 5% target (-0.375 ns). The partition, whose placed slack was +0.73 ns,
is synthesized at the real period: with the margin it grew by 761 cells and
its utilization reached the 53% limit at placement.

.. list-table::
   :header-rows: 1

   * - Placed, func
     - WNS (ns)
     - TNS (ns)
     - Cells
   * - Top before
     - -0.501
     - -8.158
     - 20,195
   * - Top after
     - -0.096
     - -0.223
     - 20,444
   * - Partition (unchanged)
     - +0.730
     - 0
     - 21,180
