Irenal-FLE
==========

Irenal-FLE is the exact-match flow lookup engine of a router's flow
classification stage, built in the ASAP7 PDK for 1.35 GHz. It looks up flow
keys on eight lanes and returns, for each key, the ID of the one flow record
that the next stage fetches.

.. list-table::
   :header-rows: 1

   * - document
     - contents
   * - `Specification <specification.html>`_ (``doc/specification.rst``)
     - the design, its clocks and resets, floorplan, budgets and measured
       figures
   * - `Interface <interface.html>`_ (``doc/interface.rst``)
     - ports, packets, commands and the outcome where requests meet
   * - `Integration notes <integration.html>`_ (``doc/integration.rst``)
     - outline, pin map, clocks, port budgets, resets, start-up, the PRESET
       rebuild, hand-off views, power, scan and open items
   * - `Design review <design_review.html>`_ (``doc/design_review.rst``)
     - faults found in the architecture, their fixes and the runs that cover them
