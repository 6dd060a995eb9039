Tile: the placement check on bad inputs
=======================================

``make tile-gp-check`` reads the global placement of the tile and the
committed constraints in each mode, and fails on a warning while reading the
constraints, on any line of ``check_setup`` (unconstrained endpoints, ports
without delays, loops, clocks), on a macro that is not fixed, leaves the
core, overlaps another, stands on a row, faces the wrong edge or has a pin
off its layer's tracks, and on a supply pin that is not on VDD or VSS or a
supply net without grid or pins. Each part was seen to fail once:

.. list-table::
   :header-rows: 1

   * - Input
     - Result
   * - the first placement, before the hooks ran ``global_connect``
     - FAIL, 5,946 supply pins of placement and repair buffers unconnected
   * - constraints with ``tout_ready`` misspelt in its two input delays
     - FAIL, ``port 'tout_redy' not found`` twice, and ``check_setup``: 1
       input port missing set_input_delay (``tout_ready``)
   * - the placement with the conv2 weight macro unfixed and moved by 10 nm,
       and the conv1 row 0 macro mirrored
     - FAIL, wrong orientation on the west side, macro on a row, not fixed,
       pins off the M4 tracks
   * - a database path that does not exist
     - FAIL (ORD-0007), the check does not run
   * - the adopted placement
     - PASS in func and shift

In shift the check leaves ``scan_en`` free. With it held at 1 OpenSTA passes
no clock edge through the ICG cells, and 8,120 endpoints behind the clock
gates read as unconstrained. Sign-off times them with ``scan_en`` held.

The first run also reported every west macro as facing the wrong edge: the
check took the side from the macro's east edge, which lies on the core's
centre line. It now takes the macro's centre.
