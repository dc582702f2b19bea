Bitonto-RRB
===========

Bitonto-RRB is the link-level retry buffer of a group of four 200G switch
ports in ASAP7. These pages describe the block.

* `Specification <specification.rst>`_ gives the architecture, the pool and
  replay rules, clocks, floorplan, power and verification.
* `Interface <interface.rst>`_ gives every pin, register, receive word and
  timing rule at the pins.
* `Protocol models <protocol_model.rst>`_ gives the model-checked replay
  rules and what the models leave out.
* `Design review <design_review.rst>`_ lists the faults found in the plan
  and how each is covered.
* `Integration <integration.rst>`_ tells you how to place, clock, reset,
  power and configure the block.
* `Verification <verification.rst>`_ gives the testbench runs, their
  figures, the mutant survivors and the project's checks.
