Barbtail-DIR
============

Barbtail-DIR is a directory coherence slice for the six-core automotive MCU,
built on sky130 HD at 78 MHz. These notes describe it for the block team and
for chip integration.

.. toctree::
   :maxdepth: 2

   interface
   specification
   design_review
   protocol_models
   integration
   pin_map

- The interface specification gives everything that can be seen at the ports
  and in the ring registers. The testbench and the reference model are written
  from it.
- The specification is the plan: units, pipeline, floorplan, clocking, power
  grid, budgets, sizing and verification.
- The design review keeps the failing cases found in the plan, their fixes and
  the tests that cover them.
- The protocol models note says what the two Murphi models check, what
  they leave out and what they found.
- The integration notes list the hand-off views and what the chip must provide.
- The pin map lists every pin of the final layout by face, as written by
  ``make pin-map``.
