032 to 038: global-route overflow in the back end
=================================================

Release 1.1's global route ended with 3,812 tracks over the reserved share (run 027). Its congestion map has Metal3 to Metal5 at 80 to 100% over much of the back end and the lane band light, and its overflow lay in the back end, most of it where the sorters' and the matrix's wires turn north past the event RAMs' inner corners into the strip that holds the pair assigner. Runs 032 to 038 took the layout of release 1.2's RTL to global route, and some to GDS, to find and remove the causes. Each row below changes one thing from the row that it names.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - tracks over the reserves
     - die above what detailed routing can fill
   * - 027
     - release 1.1, fixed shares 48% and 55%
     - 3,812
     - 0.3%
   * - 031
     - data slew limit, corner blockages
     - 3,235
     - 0.9%
   * - 032
     - fences and the room outside them at one fill, compare arrays at 0.75 of it, no corner blockages
     - 1,650
     - 0.6%
   * - 033
     - compare arrays at 0.70 of the fill; calibration RAM 80 or 120 um above row B
     - 1,507 (80), 1,865 (120)
     - 0.4%, 0.2%
   * - 034
     - spares and the slot check placement added to 033 (120 um); band under the event RAMs 70 or 130 um deep
     - 2,070 (70), 2,778 (130)
     - 0.2%, 0.5%
   * - 035
     - run 034's tree (70 um), global route alone with other reserves
     - see below
     -
   * - 036
     - run 034 with the corner blockages again and reserves of 0.45 and 0.30
     - stopped in detailed placement
     -
   * - 037
     - run 034 with a fence for the north units over the whole band above the sorters
     - 3,732
     - 0.2%
   * - 038
     - run 034 with reserves of 0.40, 0.30, 0.10 and 0.15 on Metal2 to Metal5
     - 167
     - 1.0%

Run 032 sized the back end's fences from one fill (``back_fill`` in ``floorplan.json``): the room that the fences leave takes the units without a fence at the same fill as the fences, with the compare arrays of the sorters and the matrix at a lower one. That gave the builders 68% where they had 55%, and the room outside the fences fell from 88% to 64% in global placement, where the placer now kept its 0.65 target. The overflow halved.

In run 032 the worst bins sat at the corridor's mouth, below the calibration RAM, whose pin row faces row B: 85 tracks in one 50 um square, on the horizontal layers. With the RAM 120 um above row B in place of 80 um, that spot had no overflow at all in run 033. The rest moved between the two north corners and the back sorter from one run to the next, by some hundreds of tracks, so the 80 um version's lower total was not a gain. The 120 um gap stays, since it removed the one spot that did not move.

The spares (104 groups) and the slot check placement added about 200 tracks in run 034. A band of 130 um between the sorters and the event RAMs, in place of 70 um, shortened and widened the sorters and made the overflow worse. A fence that held the pair assigner, the event buffer, the register port and the time counter in the whole band above the sorters, round the event RAMs, doubled it (run 037). Partial blockages at the corners put 92 fixed spare cells under a blockage, which the detailed placer refuses (run 036, ``DPL-0033``).

What remains lies at the event RAMs' inner corners. The pair assigner takes a snapshot of both sorted lists, 400 bits of sums and 320 of upper energies on each side besides the strips and indices, and its registers and their 16-way selects stand in the strip between the event RAMs. The nets from each sorter turn north at the RAM's corner, where the RAMs block Metal2 to Metal4, and 101 bits of ``front_sum_q`` alone crossed the west corner's worst bins in run 035.

Run 035 took run 034's tree through global routing alone with other reserves, without timing, to see what the reserves still hid:

.. list-table::
   :header-rows: 1

   * - Metal2
     - Metal3
     - Metal4
     - tracks over the reserves
   * - 0.55
     - 0.40
     - 0.15
     - 2,168
   * - 0.45
     - 0.40
     - 0.15
     - 648
   * - 0.45
     - 0.30
     - 0.15
     - 301
   * - 0.40
     - 0.30
     - 0.15
     - 182
   * - 0.40
     - 0.30
     - 0.10
     - 110

The reserves of 0.55 and 0.40 were set in runs 010 and 013 to keep a slower detailed router from crowded Metal2 and Metal3. The router of this flow finishes in under a minute with no marker, and it cleared run 027's 3,812 tracks as well, so run 038 takes the lower reserves of the last row. More rounds of rip-up (``-congestion_iterations`` 100 and 200) changed nothing, since the router stops once a round gains nothing. Run 038, built on 8 threads from commit ea72ccd, ended with 167 tracks over the reserves: 64 on Metal2, 24 on Metal3, 56 on Metal4 and 23 on Metal5, all at the two corners, and 1.0% of the die above what detailed routing can fill. Detailed routing left no marker. A copy with the compare arrays at 0.75 of the fill ended with 253.

.. list-table::
   :header-rows: 1

   * - share of tracks used
     - run 029, lane band
     - run 029, back end
     - run 038, lane band
     - run 038, back end
   * - Metal2
     - 17.1%
     - 24.3%
     - 17.1%
     - 21.1%
   * - Metal3
     - 18.6%
     - 40.2%
     - 21.4%
     - 38.1%
   * - Metal4
     - 13.7%
     - 32.3%
     - 12.2%
     - 35.5%
   * - Metal5
     - 13.1%
     - 37.2%
     - 12.2%
     - 39.3%

The back end holds the same wires as before, so its mean use changed little. What changed is where its cells stand. The 167 tracks at the corners are not removed: the reserves' change took the overflow from about 2,100 tracks to 167 after the two causes above had taken it from 3,812 to about 1,900. Removing the rest needs the sorted lists to reach the pair assigner along more than two corners, which a placement change alone did not give (runs 034 and 037).
