Runs
====

One row per run that decided something. Figures are the run's own reports; a dash means the stage was not reached or the figure was not measured. Each run has a record beside this file.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS clk_core (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cell area (um²)
     - Record
