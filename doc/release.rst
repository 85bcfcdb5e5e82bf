Release 1.0
===========

Release 1.0 of ``pcmp`` is commit dea76f8. It is the block signed off after closure: the RTL of
commit e469096 (the restart records and the keep-fill start of review cases C1 and C2), the flow of
commit fab705a (clock gates split into clones held as leaves of a tree built once), and the
documents, testbenches and hand-off views as they stand at dea76f8. Later commits change only
documents: this page, the release run's record, the README and notes in ``doc/verification.rst``
and ``runs/``.

Sign-off
--------

``make signoff`` from a clean clone of dea76f8, with ``build/`` a link to an empty folder, rebuilt
the block from synthesis to GDS and the views, passed the project's own checks and printed
``SIGNOFF PASS``. ``signoff run signoff/pcmp.toml --release`` on that build printed ``SIGNOFF PASS pcmp: 30 passed`` and left nothing open.
The run and its comparison with the README's target table are recorded in
``runs/release_1_0.rst``. Figures that rest on the SRAM's typical-only Liberty (paths through the
macros, power and IR drop) are estimates.

Views
-----

``make views-1.0`` writes the hand-off views of the routed block into ``build/views``, and ``make
views-check-1.0`` checks them and runs the integration trial of two instances in a parent. ``make
signoff`` builds and checks them too, so a release build holds them. :doc:`integration` says how to
use them.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``pcmp.gds``
     - the routed and filled layout, streamed with the kit's cell and SRAM layouts
   * - ``pcmp.lef``
     - the abstract, with the PLL keep-out left open on every layer
   * - ``pcmp.v``
     - the routed netlist, without supply pins
   * - ``pcmp_MODE_CORNER.lib``
     - a timing model of each mode (``func``, ``shift``) at each corner, each written in a session of
       its own
   * - ``pcmp_MODE_CORNER.sdc``
     - the stand-alone constraints of each mode at each corner, with port budgets resolved to numbers
       and every exception with its reason
   * - ``pcmp_CORNER.spef``
     - the parasitics at each corner (the three share one RC model)
   * - ``pcmp_pins.tsv``, ``pin_order.cfg``
     - the placed pins and the pin order by edge

The corners are ``ss_100C_1v60``, ``tt_025C_1v80`` and ``ff_n40C_1v95``. The views are not committed;
they are rebuilt from the checkout and the installed tools.

Known limits
------------

- Review case C7: a data path restart leaves a gap in the east stream that no port or register
  counts, so the cross-correlator must realign after a restart (:doc:`design_review`).
- The mutant check leaves one survivor, the odd bank's full test in the sample queue, which no
  stimulus at the ports reaches. The engine's unit testbench catches it (:doc:`verification`).
- The history slots of octaves 11 to 30 at other positions than those of the keep-fill test are
  checked by the engine's unit testbench alone.
- The timing models fold the clock latency into their arcs, so a parent bound with
  ``-ignore_clock_latency`` on a block path differs from the block's by about 3 ns
  (:doc:`integration`). The three SPEF files share one RC model. No parent has been routed against
  the views.
- The RTL check proves all but 832 of its 21,981 compare points, which rest on random cycles.
