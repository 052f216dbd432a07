Early sign-off of the constraints
=================================

The constraints of both levels were run through sign-off's early check on
the placed layouts of the placement record, with trial configurations kept
in the build folder: the locked limits, the two modes and their SDC files,
the banks' model, and the partition's LEF and views.

The first run failed ``sdc`` in shift mode at both levels: the functional
ports had budgets there, and the specification's limits give port budgets
in functional mode only. In the same way, the top defined ``phy_clk0`` to
``phy_clk7`` in shift, where the limits give them no period or
uncertainty. The fix bounds the ports that carry nothing in a mode (scan
ports in functional mode, functional ports in shift) by a maximum delay,
which sign-off takes for an asynchronous pin with no budget, and gives the
partitions' views ``scan_clk`` at their ``phy_clk`` pins in shift.

The partition's port budgets are not in its locked limits, so its
configuration must give them. With these entries its run passed:

.. list-table::
   :header-rows: 1

   * - ports
     - mode
     - budget (ns)
   * - ``blk_*``, ``cfg_valid``, ``cfg_write``, ``cfg_addr*``, ``cfg_wdata*``
     - func
     - input [0, 0.7058]
   * - ``dmd_*``, ``cfg_ack``, ``cfg_rdata*``, ``part_ready``
     - func
     - output [0, 0.7058]
   * - ``pcs_ready``
     - func
     - input [0, 0.51]
   * - ``phy_data*``
     - func
     - output [0, 0.45]
   * - ``scan_in*``, ``scan_out*``
     - shift
     - input and output [0, 2.0]
   * - ``*``
     -
     - driver BUFx4_ASAP7_75t_L, load 10 fF

.. code-block:: text

   PASS  constrained  19 of 19 items passed
         note: timed by set_max_delay alone, with no port budget: core_rst_n, phy_rst_n
   PASS  sdc          22 of 22 items passed
   PASS  exceptions   3 of 3 items passed
   SIGNOFF PARTIAL fra_phy

The top passed the same checks once the partition had a typical view
beside its slow and fast ones; with slow and fast alone the check took the
partitions for typical-only instances and asked for a 10% derate.

Not run: everything but lock, placement, constrained, sdc and exceptions.
The trial configurations are not the project's sign-off configurations.
