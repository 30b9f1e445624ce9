Top clock tree 2
================

Runs: three runs of the top's clock-tree stage (``do-4_1_cts`` of the flow), then ``make riverine_rmt-final`` (12
threads) from the top's new placement, at commits 5430a67 and 6973c38.

.. list-table::
   :header-rows: 1

   * - Run
     - Placement, slice views
     - Tree
     - Root delay
     - Hold repair after the tree
     - Setup after the repair (placement parasitics)
   * - trial 1
     - the top's previous placement, views from Slice sign-off 1
     - default buffer distance
     - 5 buffers
     - 1,626 buffers at 904 endpoints
     - -17.3 ps, ``u_slice3/in_valid``
   * - trial A
     - the top's new placement, the same views
     - one buffer per 100 um (``CTS_BUF_DISTANCE``)
     - 9 buffers
     - 1,288 buffers at 744 endpoints
     - -15.1 ps, a clock-gate clone enable of ``g_slice[2].u_buffer``
   * - stage
     - the new placement, views of the slice of Slice sign-off 2
     - one buffer per 100 um
     - 9 buffers
     - 1,230 buffers
     - -20.1 ps, a clock-gate clone enable of ``g_slice[2].u_buffer``

All three runs had the new clock-gate span limit (65 gates, 407 to 412 clones) and slice clock targets that count each
slice pin wired to a port of the top as one partner at the mean of the top's registers (426 such pins and 384 partner
registers a slice). With the default distance the register tree put two buffers on each branch of its four H-tree
levels (``clkbuf_1_1_0`` and ``clkbuf_1_1_1`` and so on), about 40 ps each at SS; the reference register of the port
budgets sat at 595 ps (SS) in trial 1. One buffer per 100 um shortened that tree by about 70 ps, which the root delay
took back (9 buffers in place of 5), so the slices' pins stay where they were while fewer tree levels lie outside the
common path.

The stage's slice pins against their targets:

.. code-block:: text

   clock: slice insertion slow 219.0 fast 149.8 ps, pins later than their targets by slow 150.0 fast 86.3 ps
   clock: root delay of 9 buffers, pins later than their targets by slow -1.7 fast -5.6 ps
   clock: u_slice3 pin at 269.7 ps (slow) and 160.7 ps (fast), target 277.5 and 177.3, 3 padding buffers
   clock: u_slice7 pin at 283.5 ps (slow) and 177.7 ps (fast), target 287.0 and 184.9, 0 padding buffers

Every pin is within 8 ps (SS) and 17 ps (FF) of its target. The stage took 8 min.

Global route
------------

No overflow; usage M2 15.9%, M3 9.8%, M4 14.5%, M5 3.1%, M6 10.2%, M7 17.5%. Repair inserted 88 buffers on 52 nets
for slew and 350 hold buffers (566 endpoints), and left setup at -12.6 ps on one endpoint (a clock-gate clone enable of
``g_slice[6].u_buffer``) and hold at -0.6 ps. The stage took 26 min, against 35 for Top clock tree and global route 1,
whose setup repair had chased the ``in_valid`` pins (-28.0 ps). Detailed routing then started within its 30 ps gate.
