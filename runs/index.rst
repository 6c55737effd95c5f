Runs
====

Each row is one run of the flow. Slack is the worst setup slack at SS in
``func``, and hold the worst hold slack at FF. Up to detailed placement the
wires are estimated and the clocks ideal; a routed row gives the flow's own
extraction, and its record gives sign-off's figures too. Every figure rests
on the macros' typical-only view derated by 10%, so it is an estimate. Area
is the standard-cell area over the core as the flow's report gives it.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - area (um2)
   * - :doc:`r01_first_placement`
     - between ``aae7368`` and ``b204e8e``
     - ``tm_queue``
     - detailed placement
     - +53.9
     - 0
     - not run
     - not run
     - not run
     - 4,516 of 12,464
   * - :doc:`r01_first_placement`
     - between ``aae7368`` and ``b204e8e``
     - ``tm_flow``
     - detailed placement
     - -22.9
     - -2,195.7
     - not run
     - not run
     - not run
     - 8,302 of 25,383
   * - :doc:`r02_shared_wrappers`
     - ``b204e8e``
     - ``tm_queue``
     - global route
     - +42.1
     - 0
     - not run
     - 0
     - not run
     - 4,510 of 12,464
   * - :doc:`r02_shared_wrappers`
     - between ``b204e8e`` and ``e7d99ec``
     - ``tm_flow``
     - global route
     - +16.4
     - 0
     - not run
     - 40,941
     - not run
     - 6,141 of 21,444
   * - :doc:`r03_assembly`
     - ``9fed201``
     - ``tm_queue``
     - detailed placement
     - +42.1
     - 0
     - not run
     - not run
     - not run
     - 4,510 of 12,464
   * - :doc:`r03_assembly`
     - ``9fed201``
     - ``tm_flow``
     - detailed placement
     - +19.8
     - 0
     - not run
     - not run
     - not run
     - 6,083 of 21,444
   * - :doc:`r03_assembly`
     - ``9e50009``, timed at ``9af7a72``
     - ``huila_tm``
     - detailed placement
     - -113.9
     - -163.3
     - not run
     - not run
     - not run
     - 1,071 of 97,237 (partitions 76,870)
   * - :doc:`r04_first_route`
     - ``f9d9463``, routed at ``0daf734``
     - ``tm_queue``
     - GDS, whole sign-off run
     - +24.3
     - 0
     - -0.2
     - 0
     - 0
     - 4,676 of 12,464
   * - :doc:`r05_common_height`
     - ``d4d9ecd`` (floorplan), RTL of ``f018a4f``
     - ``tm_queue``
     - global route after placement
     - +66.2
     - 0
     - not run
     - 0
     - not run
     - 46.6% utilization
   * - :doc:`r05_common_height`
     - ``d4d9ecd`` (floorplan), RTL of ``f018a4f``
     - ``tm_flow``
     - global route after placement
     - +16.4
     - 0
     - not run
     - 12,717
     - not run
     - 49.2% utilization
   * - :doc:`r06_group_pairs`
     - settings of this record on ``57398ac``
     - ``tm_flow``
     - global route after placement
     - +2.7
     - 0
     - not run
     - 682
     - not run
     - 48.8% utilization
   * - :doc:`r07_queue_at_108`
     - ``accd580``, floorplan of ``d4d9ecd``
     - ``tm_queue``
     - GDS, whole sign-off run
     - +12.0
     - 0
     - +7.2
     - 0
     - 1
     - 4,859 of 12,446
   * - :doc:`r08_queue_closed`
     - ``c719fcb``, global route of ``5825c40``
     - ``tm_queue``
     - GDS, SIGNOFF PASS
     - +23.9
     - 0
     - +5.7
     - 0
     - 0
     - 4,848 of 12,446
   * - :doc:`r09_flow_margin`
     - ``c719fcb``, global route of ``23e3ebe``
     - ``tm_flow``
     - detailed route, ECO stage running
     - -88.2
     - -10,694.5
     - -7.1
     - 304
     - 37
     - 53.0% utilization after the tree
   * - :doc:`r10_top_placed`
     - ``1b45994``, partitions of runs 8 and 9 (placed views)
     - ``huila_tm``
     - global route; detailed routing stopped after its first pass
     - +4.9 after the tree, -3.1 at global route
     - -3.1 at global route
     - +4.1 at global route
     - 0
     - not run
     - 1,048.5 of 95,383.6
   * - :doc:`r11_routed_views`
     - ``dfbe75c``, route of run 9
     - ``tm_flow``
     - ECO stage, stopped in its full reroute (93 violations after pass 11)
     - -7.2 estimated after repair
     - not kept
     - +5.4 estimated after repair
     - not run
     - not kept
     - not kept
   * - :doc:`r11_routed_views`
     - ``dfbe75c``, views of run 8's final and run 9's route
     - ``huila_tm``
     - global route; detailed routing stopped when the machine was replaced
     - -51.4 after the tree, -37.8 at global route
     - not kept
     - +10.7 at global route
     - 0
     - not run
     - not kept
   * - :doc:`r12_rebuild`
     - ``a5cb40f``
     - ``tm_queue``
     - GDS, SIGNOFF PASS
     - +28.4
     - 0
     - +6.0
     - 0
     - 0
     - 4,791 of 12,446
   * - :doc:`r12_rebuild`
     - ``a5cb40f``, ECO result under ``6485ea8``'s rule
     - ``tm_flow``
     - GDS, SIGNOFF FAIL (5 of 27 checks)
     - -43.2
     - -1,587.5
     - -4.4
     - 304
     - 22
     - 6,376.8 of 20,335.0 (53.9% utilization)
   * - :doc:`r12_rebuild`
     - ``a5cb40f``, partition views from global route
     - ``huila_tm``
     - GDS, SIGNOFF FAIL (9 of 27 checks, whole run ended in run 13's
       session); +22.2 ps and hold +3.4 ps on the global-route views
     - -0.3 on the final views
     - -0.3
     - -13.6 on the final views
     - 0
     - 0
     - not taken
   * - :doc:`r13_freeze`
     - ``c1dbf51`` to ``a492ec7``, clean worktree
     - ``tm_queue``
     - GDS, SIGNOFF FAIL (electrical), then SIGNOFF PASS (26 checks) after the ECO's slew fix
     - +28.8
     - 0
     - +5.0 (sign-off)
     - 0
     - 0
     - 4,853.4 of 11,846.9 (52.5% utilization)
   * - :doc:`r13_freeze`
     - ``c1dbf51`` to ``2e8432b``, no ECO stage
     - ``tm_flow``
     - GDS, SIGNOFF FAIL (4 of 26 checks)
     - -170.4
     - -2,095.1
     - +0.9
     - 1,179
     - 218
     - 6,368.5 of 21,086.2 (52.0% utilization)
   * - :doc:`r13_freeze`
     - ``4ca958c``, queue views from final, flow views from global route
     - ``huila_tm``
     - GDS, SIGNOFF FAIL (7 of 27 checks)
     - +24.6 on the final views
     - 0
     - -1.1 on the final views
     - 0
     - 0
     - not taken
   * - :doc:`r14_grid_eco`
     - ``6fd422c``
     - ``tm_flow``
     - ECO stage, fill and timing; no sign-off (databases lost)
     - -18.1
     - -35.8
     - +2.2
     - 58, then 75 (run 13's pin trial)
     - 10
     - not kept (52% utilization)
   * - :doc:`r14_grid_eco`
     - ``af9284e`` to ``e03683b``, flow views from detailed route
     - ``huila_tm``
     - detailed route; ECO stage stopped when the machine was replaced
     - -13.0
     - not kept
     - -24.2
     - 121, then 94
     - 0
     - not taken
   * - :doc:`r15_wide_straps`
     - between ``e03683b`` and ``d202f49``
     - ``tm_flow``
     - global route, 0.312 um straps every 2.7 um
     - -120.5
     - not kept
     - -19.5
     - 580, then 804
     - not run
     - not taken
   * - :doc:`r15_wide_straps`
     - ``d202f49``
     - ``tm_flow``
     - global route, 0.312 um straps every 5.4 um
     - -20.0
     - -74.6
     - -5.4
     - 215, then 84
     - not run
     - not taken
   * - :doc:`r15_wide_straps`
     - ``d202f49``
     - ``tm_queue``
     - global route
     - -6.8
     - -12.9
     - +9.3
     - 0, then 0
     - not run
     - not taken
   * - :doc:`r15_wide_straps`
     - ``d202f49``
     - ``tm_flow``
     - detailed route, before the ECO stage
     - -53.8
     - -522.4
     - -8.6
     - 215, then 84
     - 1
     - not taken
   * - :doc:`r15_wide_straps`
     - ``d202f49``
     - ``tm_flow``
     - ECO stage, first pass
     - -22.1
     - -86.2
     - -0.5
     - 215, then 84
     - 4
     - not taken
   * - :doc:`r15_wide_straps`
     - ``d202f49``
     - ``tm_queue``
     - detailed route
     - not read
     - not read
     - not read
     - 0, then 0
     - 0
     - not taken
   * - :doc:`r16_signoff`
     - ``3854242``
     - ``tm_queue``
     - GDS, SIGNOFF PASS (27 checks)
     - +11.1
     - 0
     - +6.4 (sign-off)
     - 0, then 0
     - 0
     - 4,855 of 11,847 (52% utilization)
   * - :doc:`r16_signoff`
     - ``bd25321``
     - ``tm_flow``
     - GDS, SIGNOFF FAIL (routing, slack, clocks; 24 checks pass)
     - -28.6 (sign-off; -19.9 own)
     - -77.1 (sign-off)
     - +6.3 (sign-off)
     - 215, then 84
     - 4
     - 6,373 of 21,086 (52.0% utilization)
   * - :doc:`r16_signoff`
     - ``bd25321``
     - ``huila_tm``
     - GDS, SIGNOFF FAIL (drc, clocks; power, ir and levels stopped without the partitions' reports; 23 checks pass)
     - +26.8 (sign-off)
     - 0
     - +6.7 (sign-off)
     - 128, then 108
     - 0
     - 1,015 of 93,356
   * - :doc:`r16_signoff`
     - ``bfbba9b``
     - ``tm_flow``
     - global route, macro-grid vias of three cuts
     - -61.5
     - -141.2
     - -13.4
     - 114, then 88
     - not run
     - not taken
   * - :doc:`r16_signoff`
     - ``bfbba9b``
     - ``tm_queue``
     - global route, macro-grid vias of three cuts
     - -6.8
     - -12.9
     - +9.3
     - 0, then 0
     - not run
     - not taken
   * - :doc:`r17_signoff`
     - ``ddae8bc``
     - ``tm_queue``
     - GDS, SIGNOFF FAIL (slack; 26 checks pass)
     - -35.9 (sign-off)
     - -321.2 (sign-off)
     - -13.2 (sign-off)
     - 0, then 0
     - 0
     - 4,951 of 11,847 (53.3% utilization)
   * - :doc:`r17_signoff`
     - ``ddae8bc``
     - ``tm_flow``
     - GDS, SIGNOFF FAIL (ir, slack; 25 checks pass)
     - -10.7 (sign-off; -8.3 own)
     - -47.4 (sign-off)
     - +5.9 (sign-off)
     - 26, then 43
     - 0
     - 6,344 of 21,086 (52.0% utilization)
   * - :doc:`r17_signoff`
     - ``ddae8bc``
     - ``huila_tm``
     - GDS, SIGNOFF FAIL (slack, clocks, levels; 25 checks pass, 17 of them in a second run with the typical views)
     - +53.7 (sign-off)
     - 0
     - -19.5 (sign-off)
     - 96, then 76
     - 0
     - 1,004 of 93,356
   * - :doc:`r17_signoff`
     - ``3ee9930``
     - ``tm_queue`` (run 18)
     - GDS, SIGNOFF FAIL (slack, hold only)
     - +18.6 (sign-off)
     - 0
     - -20.7 (sign-off)
     - 0, then 0
     - 0
     - 4,856 of 11,847
   * - :doc:`r17_signoff`
     - ``4f1abcb``
     - ``tm_queue`` (run 18)
     - GDS, SIGNOFF PASS (28 checks)
     - +32.5 (sign-off)
     - 0
     - +1.0 (sign-off)
     - 0, then 0
     - 0
     - 4,856 of 11,847 (52.5% utilization)
   * - :doc:`r19_signoff`
     - ``5f9a8a3``
     - ``tm_queue``
     - GDS, SIGNOFF PASS (27 checks)
     - +32.5 (sign-off)
     - 0
     - +1.0 (sign-off)
     - 0, then 0
     - 0
     - 4,856 of 11,847 (52.5% utilization)
   * - :doc:`r19_signoff`
     - ``5f9a8a3``
     - ``tm_flow``
     - GDS, SIGNOFF FAIL (slack, electrical, routing; 24 checks pass)
     - -43.4 (sign-off and own)
     - -161.3 (own)
     - +5.3 (own)
     - 66, then 96
     - 2
     - 6,364 of 21,086 (51.9% utilization)
   * - :doc:`r19_signoff`
     - ``5f9a8a3``
     - ``huila_tm``
     - GDS, SIGNOFF FAIL (slack, levels; 26 checks pass)
     - +9.7 (sign-off)
     - 0
     - -0.3 (sign-off)
     - 123, then 106
     - 0
     - 1,016 of 93,356
   * - :doc:`r20_signoff`
     - ``a3f8582``
     - ``tm_queue``
     - GDS, SIGNOFF PASS (27 checks)
     - +32.5 (sign-off)
     - 0
     - +1.0 (sign-off)
     - 0, then 0 (run 19's route)
     - 0
     - 4,856 of 11,847 (52.5% utilization)
   * - :doc:`r20_signoff`
     - ``a3f8582``
     - ``tm_flow``
     - GDS, SIGNOFF PASS (27 checks)
     - +11.5 (sign-off)
     - 0
     - +5.4 (sign-off)
     - 66, then 96 (run 19's route)
     - 0
     - 6,365 of 21,086 (52.0% utilization)
   * - :doc:`r20_signoff`
     - ``a3f8582``
     - ``huila_tm``
     - GDS, SIGNOFF FAIL (slack; 27 checks pass)
     - -29.2 (sign-off, output ``dep0_valid``)
     - -54.1 (sign-off)
     - +0.1 (sign-off)
     - 115, then 120
     - 0
     - 1,018 of 93,356
   * - :doc:`r21_signoff`
     - ``b6722f7``
     - ``tm_queue``
     - GDS, SIGNOFF PASS (28 checks)
     - +21.8 (sign-off)
     - 0
     - +5.0 (sign-off)
     - 0, then 0
     - 0
     - 4,861 of 11,847
   * - :doc:`r21_signoff`
     - ``b6722f7``
     - ``tm_flow``
     - GDS, SIGNOFF FAIL (routing, lvs, clocks; 25 checks pass)
     - +11.9 (sign-off)
     - 0
     - +5.3 (sign-off)
     - 63, then 96
     - 4 rule markers and 1 short (sign-off)
     - 6,351 of 21,086
   * - :doc:`r22_schedule_change`
     - ``1015318``
     - ``tm_flow``
     - global route, before its repair
     - -450.8
     - -659,380.6
     - -33.9
     - 11,517
     - not run
     - 12,358 after placement (59% of the core)
   * - :doc:`r23_queue_signoff`
     - ``c98bb68`` (signed off at ``b94f9f2``)
     - ``tm_queue``
     - GDS, SIGNOFF FAIL (gatesim, from the bench's loop_rate misses; every layout and timing check passes)
     - +21.3 (sign-off)
     - 0
     - +2.9 (sign-off)
     - 0
     - 0 (sign-off)
     - 4,865 of 11,847
   * - :doc:`r24_flow_changes`
     - ``360d4d8``
     - ``tm_flow``
     - global route, before its repair
     - -645.8
     - -488,256.3
     - -32.0
     - 20,704
     - not run
     - 8,577 of 21,086 after placement (62.0% with the macros)
   * - :doc:`r25_queue_rebuild`
     - ``f3bb9e6`` (signed off at ``b711d02`` and ``40a0c81``)
     - ``tm_queue``
     - GDS, SIGNOFF OPEN at ``b711d02`` (loop_rate's one listed miss), SIGNOFF PASS at ``40a0c81``
     - +11.6 (sign-off)
     - 0
     - +6.7 (sign-off)
     - 0
     - 0 (sign-off)
     - 4,854 of 11,847
   * - :doc:`r26_flow_all_repairs`
     - ``0c83d5b``
     - ``tm_flow``
     - global route, after its repair
     - -227.6
     - -35,283.9
     - +6.7
     - 706, then 853
     - not run
     - 8,634 of 26,554 at global route (49% with the macros)
   * - :doc:`r27_flow_floorplan`
     - ``e2b91d8`` with run 27's floorplan (the netlist of ``0c83d5b``)
     - ``tm_flow``
     - global route, after its repair
     - -136.4
     - -21,911.3
     - +7.1
     - 40, then 32
     - not run
     - 8,594 of 26,554 at global route (49% with the macros)
   * - :doc:`r28_top_rebuild`
     - ``e2b91d8`` and the top flow's changes up to ``5c79ac2``
     - ``huila_tm``
     - global route
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not run
     - not recorded
   * - :doc:`r29_flow_routed`
     - ``37c2f6f``
     - ``tm_flow``
     - sign-off (FAIL)
     - -128.1 (sign-off)
     - -59,950
     - -1.0 (sign-off)
     - 453, then 141
     - 6 (sign-off), 2 shorts
     - 8,796 of 26,554 at global route (50% with the macros)
   * - :doc:`r30_top_routed`
     - ``9ff264a`` and ``374d905`` (``tm_queue``)
     - ``tm_queue``
     - sign-off
     - +11.6 (sign-off)
     - 0
     - +6.7 (sign-off)
     - 0
     - 0 (sign-off)
     - 4,854 of 11,847
   * - :doc:`r30_top_routed`
     - ``873de5f``
     - ``huila_tm``
     - ECO passes routed, stage stopped before its database
     - +11.8
     - 0
     - +15.1
     - 0
     - 0
     - 1,325 of 100,245 after placement
