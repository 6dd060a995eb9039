Release runs
============

``signoff run --release`` applies the release bars, under which no item may
stay open, so a row of ``signoff/pending`` no longer turns a miss into an
open verdict. Each level of both revisions was run from the checkout at
commit d2e476d, each into its own folder (``--out
build/signoff/release/NAME``, 4 jobs), on the layouts and views of the
sign-off runs recorded before (runs/rebuild.rst, runs/eco-held-wires.rst,
runs/view-derates.rst), while a ``make signoff`` from an empty build folder
ran beside them in another checkout.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Failed
   * - tile
     - ``SIGNOFF PASS``, 29 passed, ``record`` among them
     - 
   * - tile_eco
     - ``SIGNOFF FAIL``, 29 passed
     - ``slack``: -9.188 ps at SS, 3 of 14,363 endpoints
   * - trunk
     - none
     - ended twice by the out-of-memory killer (10.4 and 9.4 GB resident,
       beside the tile's repair round of ``make signoff`` at 23.8 GB)
   * - trunk_eco
     - ``SIGNOFF FAIL``, 29 passed, ``record`` among them
     - ``ir`` (5.5396% VDD, 5.9007% VSS, the tool row) and ``levels`` (the
       ECO tile's verdict)

::

   SIGNOFF PASS tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL tile_eco (not signed off): 29 passed; failed: slack; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF FAIL trunk_eco (not signed off): 29 passed; failed: ir, levels; not applicable: antenna, rebuilt, faults

The base tile passes the release bars. The release runs had a higher
out-of-memory score (500) than the ``make signoff`` run, and the kernel
ended the base trunk's run both times, so it has no verdict; its
last full run gives ``SIGNOFF OPEN`` on the IR tool row alone, which the
release bars would fail. Release 1.0 is not declared.

After the ECO rounds of commit 3cad68d, the ECO tile's release run was
repeated from the checkout at commit 38052da (``--out
build/signoff/release/tile_eco``, 4 jobs)::

   SIGNOFF FAIL tile_eco (not signed off): 29 passed; failed: slack; not applicable: antenna, rebuilt, levels, faults

It fails on ``slack`` alone, -7.33 ps at SS on 2 of 14,363 endpoints. The
ECO trunk's release run on its new layout, from the same checkout (``--out
build/signoff/release/trunk_eco``, 4 jobs, beside the ``make signoff``
run)::

   SIGNOFF FAIL trunk_eco (not signed off): 29 passed; failed: ir, levels; not applicable: antenna, rebuilt, faults

It fails on ``ir`` (5.5399% VDD and 5.9011% VSS, the tool row) and
``levels`` (the ECO tile's verdict). The base trunk's release run has not
been repeated.
