Global route capacity
=====================

The first global route held back 45% of met1, 35% of met2 and 10% of met3 to met5 for pin access and
the rails. Overall use was only 20%, but met2 ran over its adjusted capacity at the middle of the band,
where the interpolator and the multiplier sit::

   met2            665749        166695           25.04%             0 /  3 / 187
   [INFO GRT-9010] 214 gcell edges exceed the adjusted capacity by 239 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (1669.8, 1352.4) (1697.4, 1380.0) um: 102% of what detailed routing can fill

Every such edge still had free tracks, so the reserve was too large for this design rather than the
placement too dense. The reserve was lowered to 35% on met1 and 25% on met2.

.. list-table::
   :header-rows: 1

   * - reserve met1 / met2 / met3 to met5
     - edges over adjusted capacity
     - tracks over
     - tightest area
     - setup WNS after repair (ns)
     - hold buffers
   * - 0.45 / 0.35 / 0.1
     - 201
     - 215
     - 102%
     - 1.101
     - 459
   * - 0.35 / 0.25 / 0.1
     - 25
     - 25
     - 108%, 0.2% of the die over 100%
     - 0.932
     - 521

No edge was short of tracks in either run. The remaining 25 edges lie in the same spot in the band.
The second run also had the clock leaves of each port, so its timing figures include that change.
Detailed routing of the second run finished with no violation, so the reserve was kept. The congestion
map was read from the router's report, not as a picture.
