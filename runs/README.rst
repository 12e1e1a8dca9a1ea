Runs
====

One row for each run that decided something. Setup figures are at the slow corner (SS, 0.63 V, 100 C)
with 5% OCV and 27 ps uncertainty, hold at the fast corner; times in ps, area in um2 (standard cells
and macros). A record of each run stands beside this table.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - hold WNS
     - overflow
     - DRC
     - area
   * - first_synthesis
     - 9efe4f5
     - synthesis
     - -305
     - -274,290
     - n/a
     - n/a
     - n/a
     - 27,815
