=========
Batna-VRC
=========

Batna-VRC is the domain-shader vertex reuse cache of one geometry engine, built
in ASAP7 at 1.0 GHz as four bank partitions and a shared top.

* `Specification <specification.rst>`_, the design with its floorplan,
  clocking, power, budgets and measured sizes
* `Interface <interface.rst>`_, the ports, handshakes and registers that
  verification works from
* `Design review <design_review.rst>`_, the faults found in the plan, by the
  protocol models and by the testbench, with their fixes
* `Verification models <verification_models.rst>`_, the Murphi models of the
  bank messages and pipeline
