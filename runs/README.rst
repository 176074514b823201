Antares-FBC runs
================

Each row is one flow run that decided something. The slack figures are at
the slow corner (1.08 V, 125 C) with 5% OCV and the specification's
uncertainty, and hold at the fast corner. Before clock tree synthesis the
clocks are ideal and hold is shown for reference only. Area is the standard
cell area after the stage. A record of each run is in the file named in the
first column.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cell area (um2)
   * - ``place_01.rst``
     - ``d611e8a``
     - placement
     - -13.216
     - -306.3
     - -0.689
     - not run
     - not run
     - see record
   * - ``place_02.rst``
     - ``2e0c3a4``
     - placement
     - -0.062
     - -0.311
     - -0.671
     - not run
     - not run
     - see record
   * - ``place_03.rst``
     - ``7ba2e39``
     - placement
     - -0.177
     - -1.520
     - -0.673
     - not run
     - not run
     - 536,900
