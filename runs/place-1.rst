place-1: first placement of the full design
===========================================

The first synthesis of the whole RTL at four lanes, floorplan and placement with repair at the slow and fast corners, with every flop swapped for its scan twin. Run with ``make place`` on 8 threads: synthesis 3.7 minutes, floorplan 1.5, placement 10.

Synthesis gave 80,265 cells (10,032 um2 of standard cells plus 5,618 um2 of SRAMs), against the 50,000 cells of the plan. The CORDIC (14,000 cells), the pass-2 control (5,000), the four de-rotators, the four despread lanes and the four lag correlators make most of it. Two lanes would have removed about 10,000 cells but would break the throughput of 408 cycles a branch-symbol, so LANES stays at 4 (Fatehabad-PCA specification, section Size). The outline was sized from this synthesis: core 225.99 x 150.66 um at 45.97%, die 232.47 x 154.98 um.

.. code-block:: text

   place setup_wns_ps_slow 89.6
   place setup_tns_ps_slow 0.0
   place hold_wns_ps_fast -17.7
   place cells 80763
   place utilization_pct 47.29
   place overflow 0.0998 (global placement, last iteration)

The worst setup path runs from the ZC half-select register ``u_zc_store/half`` through the 64-bit half multiplexer into the despread multiplier of lane 2 (``sum_i[16]``), 856.8 ps of arrival against 946.4 ps required:

.. code-block:: text

   121.57  121.57 ^ u_zc_store/half$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    71.77  193.34 ^ u_zc_store/place4978/Y (BUFx6f_ASAP7_75t_L)
   129.36  401.11 ^ g_lane[2].u_despread_lane/_3787_/Y (INVx1_ASAP7_75t_R)
   ...
          856.78   data arrival time
           89.59   slack (MET)

The select fans out to 64 multiplexer bits in four lanes and is buffered only once. With the clock tree and OCV still to come, this is the first path to watch. SLVT was 25.3% of the standard cells, under the 28% limit. The flow's own static IR estimate was 1.04%, with default activity and every M9 strap as a feed point, so it is not the sign-off figure.

The placement picture (``build/flow/3_place.png``, drawn by ``flow/snapshot.py`` from the placed cell boxes) shows the SRAMs where the plan puts them, the transform and crossbar spread over the low-density centre, and the estimate-buffer registers in the channels between E0 and E1 and between E2 and E3.

Not done in this run: hold repair (after the clock tree), scan stitching, global route, so there is no congestion figure yet.
