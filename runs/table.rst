==========
Run table
==========

Every run that reached a stage of the flow, newest last. Timing is setup at SS (0.63 V, 100 C)
with 5% derates, 27 ps uncertainty, scan flops and clock gates, ideal clocks and placement
parasitics. Figures of the top rest on the partition's abstract and on the typical-only SRAM
views, so they are estimates. Overflow and DRC need global and detailed routing, which no run
has reached yet. The placement pictures in ``pictures/`` are made by
``scripts/layout_picture.py`` from each level's placed database (registers coloured by unit).

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - 1
     - 14b2568
     - partition
     - synthesis (SUBTRACTORS 2, 3, 4)
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - 5,452 (4)
     - :doc:`r01_first_synthesis`
   * - 2
     - 14b2568
     - partition
     - detailed placement
     - -77.8
     - -17,798
     - not run
     - not run
     - not run
     - not kept
     - :doc:`r02_partition_placement`
   * - 3
     - 9564267
     - partition
     - placement with repair
     - -2.2 (-25.1 before repair)
     - -8.5
     - 0.0 (250 buffers)
     - not run
     - not run
     - 6,126
     - :doc:`r02_partition_placement`
   * - 4
     - ad7a50c
     - top
     - placement with repair
     - 0.0 (-27.0 before repair)
     - 0.0
     - clean
     - not run
     - not run
     - 59,606 (with partitions)
     - :doc:`r03_top_placement`
   * - 5
     - 0a92fa5
     - partition
     - clock tree (repair stopped), trial global route
     - -254.8 (tree, before repair)
     - -8,982
     - -50.5 at FF
     - 22
     - not run
     - not kept
     - :doc:`r04_partition_cts_trial`
