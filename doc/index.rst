Lopburi-RTR documentation
=========================

Lopburi-RTR is a row of eight seven-port router tiles for the on-wafer network
of an AI processor, in ASAP7 at 1.05 GHz.

- `Specification of the router row <specification.rst>`_: the design, its
  pipeline, resets and clocks, floorplan, power grid and budgets
- `Interface of the router row <interface.rst>`_: ports, flits, routing,
  resets and registers as seen from outside
- `Design review <design_review.rst>`_: the cases that broke the plan and
  what covers them
- `Integration notes <integration.rst>`_: what die integration needs
- `Protocol models <model.rst>`_: the model-checked credit and VC protocol

Which tool runs each step of the flow is listed in ``tools/README.rst``.
