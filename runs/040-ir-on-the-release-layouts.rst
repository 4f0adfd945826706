040: Static drop of both workloads on the release layouts
=========================================================

Run 040 repeated ``make power`` (run 039) on the layouts of run 037d, which the release run 041
rebuilt bit for bit, at commit 4236efa. It took 40 minutes. The method is run 039's. Only the top's
layout changed, so the tile's rows are unchanged.

.. code-block:: text

   sum func | VDD | 0.388% | 1.214% | 1.602% | 2.003% | met
   sum shift | VDD | 0.106% | 0.424% | 0.530% | 0.663% | met
   sum shift, phase 0 window, bound | VDD | 0.424% | 1.698% | 2.122% | 2.652% | met
   power-budget: note: top, shift, phase 0 window, bound, VDD: over the level's share of 2.00%
   POWER BUDGET PASS: worst 2.652% of 3.0% at 1.25 times the power

=========================================  ========================  ========================
figure                                     run 039                   run 040
=========================================  ========================  ========================
top, func: power                           278.5 mW                  277.7 mW
top, func: VDD, VSS                        1.213%, 1.216%            1.214%, 1.136%
top, shift: power, VDD                     102.4 mW, 0.424%          102.4 mW, 0.424%
phase 0 window, power                      164.8 mW                  163.9 mW
sum at 1.25 x, func, worst rail            2.00%                     2.00%
sum at 1.25 x, phase 0 window, bound       2.65%                     2.65%
=========================================  ========================  ========================

The first attempt stopped at the top's first run, because the top's power runs read the tile's
sign-off report, which only ``make signoff`` writes; the report of the same tile layout was copied in
and the run repeated. The README says to run ``make power`` after ``make signoff``. The phase-0
figure is still an upper bound over the top's 2.0% share, as in run 039.
