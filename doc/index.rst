.. ===========================================================================
.. index.rst : list of the Tropea-SO documents
.. ===========================================================================

===================
Tropea-SO documents
===================

Tropea-SO is the stream-output unit of a GPU geometry front end, built in
ASAP7 for 1.1 GHz. Its documents are listed below.

* `Tropea-SO specification <specification.html>`_ gives the architecture,
  floorplan, clocking, power grid, scan and verification.
* `Tropea-SO interface <interface.html>`_ gives the ports, packets, word
  formats and reset behaviour of both levels.
* `Tropea-SO design review <design_review.html>`_ lists the faults found in the
  plan and how each was resolved and tested.
* `Tropea-SO integration notes <integration.html>`_ give what the chip needs to
  place, clock, reset, feed and test the block.
