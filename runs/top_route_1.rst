Top clock tree and global route 1
=================================

Runs: ``make riverine_rmt-final`` (8 threads) at commit 606ce85, on the slice's views from Slice sign-off 1, through the
clock tree and global route. Detailed routing was stopped by the flow's own gate, which starts it only within
``DETAILED_ROUTE_SLACK_LIMIT`` (20 ps) of timing.

Clock tree
----------

The top's 65 clock gates became 204 (139 clones, at most 20 registers each). The eight slice clock pins are fed by a
trunk of their own from the ``core_clk`` port. Each slice's registers should land on the mean of the 384 top
registers that exchange data with it, which puts its pin earlier than them by the slice's insertion delay, read from
its views as 227.5 ps (SS) and 147.6 ps (FF). The trunk alone reached the pins up to 90.8 ps (SS) too late, so the top's
own tree was delayed at its root by six buffers:

.. code-block:: text

   clock: slice insertion slow 227.5 fast 147.6 ps, pins later than their targets by slow 90.8 fast 49.6 ps
   clock: root delay of 6 buffers, pins later than their targets by slow -10.7 fast -11.4 ps
   clock: u_slice2 pin at 301.8 ps (slow) and 182.2 ps (fast), target 290.5 and 186.0, 3 padding buffers, 384 partner registers
   clock: u_slice6 pin at 309.2 ps (slow) and 189.1 ps (fast), target 299.0 and 193.9, 2 padding buffers, 384 partner registers

Every slice pin came within 15 ps (SS) and 5 ps (FF) of its target. Repair after the tree inserted 1,394 hold buffers
(hold margin 0) and left setup at -22.4 ps on the slices' ``in_valid`` pins.

Global route
------------

No overflow (M7 17.4% used). Repair on the global-route parasitics inserted 845 more hold buffers in 20 minutes and
ended with setup at -28.0 ps, again on ``u_slice*/in_valid``, and hold at -20.5 ps by the gate's own measure. The
level then held 28,474 cells, 4,284.7 um2.

.. code-block:: text

   route: worst slack after global route -28.0 ps (setup), -20.5 ps (hold)
   [ERROR FLW-0941] route: slack below -20 ps, detailed routing not started

The setup miss is the budget of the slices' ``in_valid`` inputs, whose setup arc in the slice view covers the fan-out of
the valid bit inside the slice. It depends on the slice's own timing, which is to change with its timing ECO.
Detailed routing was then started from the same global route with the gate at 30 ps on the command line
(``DETAILED_ROUTE_SLACK_LIMIT=30``, 10 threads). Its first pass took 49 minutes (pin access 8) and ended with 9,060
violations, and the second pass was at half way with 4,626 when this record was written, so the top had no routed
database, GDS or whole sign-off run at that point.
