===================
Liard-ORD documents
===================

Liard-ORD orders host commands against near-bank operations for four channels
of an HBM4 base die.

* `Liard-ORD plan <plan.rst>`_: sizes, floorplan, clocks, budgets, resets,
  power and targets.
* `Liard-ORD interface specification <interface.rst>`_: ports, command
  format, ordering rules, registers and resets, as seen from outside.
* `Liard-ORD design review <design_review.rst>`_: the cases that broke the
  plan, their fixes and the tests that cover them.
* `Liard-ORD integration <integration.rst>`_: how the top is assembled from
  the partitions, and the views handed over.
* `Model check of the ordering protocol <model_check.rst>`_: the Murphi
  models, what they found and how their rules map onto the RTL.
