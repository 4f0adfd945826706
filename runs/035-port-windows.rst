035: Port windows and the port registers' clock
===============================================

Breakdown
---------

The worst framer paths of run 032 as sign-off reads them (func mode). Each port counts from the
register nearest the mean arrival. The input delay starts at that register's clock pin, so the
clock path up to it is data to the timer and no common path is credited: the report shows 0.0 ps of
reconvergence pessimism although both clocks run through the same five cells (145 ps at FF).

Hold at FF, ``fr_data[2424]`` into ``slice[6].u_input_stage1.data_q[120]``, against
``slice[2].u_input_stage2.data_q[374]``:

===============================================.. list-table::
   :header-rows: 1
   :widths: 8 36 12 14 12 12

   * - run
     - offsets at SS
     - mean, SS
     - hold cells at GR
     - setup, GR
     - hold, final
   * - 033
     - none
     - 656.0 ps
     - 15,489
     - +0.9 ps
     - +0.9 ps
   * - 035a
     - framer inputs -15, line outputs +15 ps
     - 658.9 ps
     - 14,760
     - -36.0 ps
     - (not run)
   * - 035b
     - framer data -15 ps, tiles lagging (run 036)
     - 821.9 ps
     - 25,576
     - -15.7 ps
     - (stopped)
   * - 035c
     - framer data -15, line outputs +5 ps
     - 661.7 ps
     - 15,551
     - +0.6 ps
     - +2.3 ps
   * - 035d
     - as 035c, with run 036's tile lag and ECO
     - 661.8 ps
     - 14,334
     - +0.0 ps
     - -13.8 ps

In run 035a the offsets were built (framer registers -26.8 to -2.4 ps of the mean at SS, -18.2 to -0.4
ps at FF, against -12.4 to +12.9 ps in run 033), but the framer's valid and start inputs reach their
registers through logic, and these missed setup by 36 ps. Some line registers came 35.4 ps after the
mean at SS, over the bound. With only early offsets (035b) the tree builder delayed the whole tree by
165 ps. With the data bits alone (035c) the count of delay cells on the framer paths did not fall
(6,159 in run 033, 6,291 in run 035a), because the derate term alone needs more than one delay
cell. Rejected.
