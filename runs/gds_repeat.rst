GDS that rebuilds to the same bytes
===================================

The routed DEF of each level has come out the same from one build to the
next since the thread count was pinned, but the merged GDS did not. Two
clean builds of commit ``4ebd202`` (``make final`` of the partition and then
the top, 4 threads) were compared record by record before the fix. The
merge writes the time it ran into the library's header record and into the
header of every structure, and nothing else differed:

.. list-table:: Records that differed between the two merges
   :header-rows: 1

   * - Level
     - Records
     - Library header
     - Structure headers
     - Any other record
   * - ``cpr_part``
     - 4,305,736
     - 1
     - 171 of 172
     - 0
   * - ``cpr_top``
     - 9,213,863
     - 1
     - 217 of 218
     - 0

``make final`` now copies the merged stream through
``scripts/gds_zero_dates.py``, which sets those dates to zero and leaves
every other byte alone. The script stops on a file that is not a stream: it
failed as it should on a text file ("broken record at byte 0") and on a
stream cut short ("broken record at byte 99974").

.. list-table:: ``build/LEVEL/final.gds`` of the two builds (SHA-256)
   :header-rows: 1

   * - Level
     - First build
     - Second build
   * - ``cpr_part``
     - ``48b7c5b1...``
     - ``48b7c5b1...``
   * - ``cpr_top``
     - ``437b5624...``
     - ``437b5624...``

The partition's GDS also equals that of the release build of ``68a6ac9``
once its dates are cleared, so that layout came out the same at 4 threads
as at 6. A partition rebuilt from the same commit now gives the same file,
so the top's levels check can read it without a fresh partition run, and a
hand-off GDS can be compared with its rebuild. The KLayout module read the cleared stream
back (173 cells, top cell ``cpr_part``). No other reader was tried.
