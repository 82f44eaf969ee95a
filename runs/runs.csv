run,level,stage,setup_wns_ps,setup_tns_ps,hold_wns_ps,grt_overflow,drc,cell_area_um2,utilisation_pct,record
cluster-1,so_cluster,6_dpl,-87.3,-1288.1,-13.8,,,4469.1,50.5,cluster_scan_paths.rst
cluster-2,so_cluster,6_dpl,-141.9,-25120.4,-13.3,24047,,4381.3,50.0,cluster_flavours.rst
cluster-3,so_cluster,6_dpl,-108.8,-20692.0,-13.2,23640,,4389.5,50.1,cluster_flavours.rst
cluster-4,so_cluster,6_dpl,-82.1,-21955.5,-13.4,18359,,4752.4,51.9,cluster_density.rst
cluster-5,so_cluster,6_dpl,-7.5,-7.5,-13.0,24637,,4738.2,51.8,cluster_word_budget.rst
cluster-6,so_cluster,6_dpl,0.1,0.0,-13.1,12098,,4817.9,52.2,cluster_word_budget.rst
cluster-7,so_cluster,6_dpl,1.4,0.0,-10.1,6591,,4614.7,51.2,cluster_placement_order.rst
cluster-8,so_cluster,6_dpl,1.4,0.0,-10.1,6756,,4614.7,51.2,cluster_placement_order.rst
cluster-9,so_cluster,6_dpl,0.6,0.0,-10.0,6368,,4611.6,51.2,cluster_placement_order.rst
cluster-10,so_cluster,6_dpl,0.3,0.0,-7.0,4233,,4627.6,46.7,cluster_congestion.rst
cluster-11,so_cluster,6_dpl,-0.7,-0.7,-6.2,303,,4652.1,46.8,cluster_congestion.rst
cluster-12,so_cluster,8_grt,-557.7,-86880.6,,19,,5041.4,48.6,cluster_channel_rows.rst
cluster-13,so_cluster,10_final,-60.1,-4679.3,-8.4,0,0,5116.5,48.9,cluster_routing.rst
top-1,tropea_so,5_gpl,-2012.0,-24873565.2,-2.5,,,22620.7,61.2,top_first_placement.rst
top-2,tropea_so,5_gpl,-644.2,-9188395.8,-5.4,,,22016.8,60.9,top_first_placement.rst
top-3,tropea_so,6_dpl,-329.5,-4286961.5,-6.6,,,22032.7,60.9,top_first_placement.rst
top-4,tropea_so,5_gpl,-827.8,-8559704.9,-1.4,,,22637.3,61.2,top_combiner_split.rst
top-5,tropea_so,6_dpl,-425.5,-4215091.9,-5.8,failed,,22294.3,61.1,top_tie_cells.rst
top-6,tropea_so,6_dpl,-283.5,-3733244.3,-7.4,842,,22271.3,47.7,top_spine.rst
top-7,tropea_so,6_dpl,-48.2,-6050.4,-3.9,,,22974.1,48.6,top_spine.rst
top-7,tropea_so,7_cts,-484.4,-1269514.7,-262.2,,,24208.1,49.1,top_clock_tree.rst
top-7,tropea_so,8_grt,-581.1,-1649564.1,-205.1,1809,,24208.1,49.1,top_clock_tree.rst
top-7,tropea_so,10_final,-676.7,-2010851.4,-203.3,,9058,24208.1,49.1,top_clock_tree.rst
cluster-14,so_cluster,9_eco,,,,18,340,,,cluster_eco.rst
cluster-15,so_cluster,9_eco,,,,216,,,,cluster_eco.rst
cluster-16,so_cluster,10_final,-48.0,-1167.7,-13.6,0,0,5168.1,49.1,cluster_rerun.rst
top-8,tropea_so,6_dpl,-9.7,-32.6,-7.1,348,,22915.7,47.9,top_second_pass.rst
top-8,tropea_so,7_cts,-324.0,-338918.1,-141.4,,,24694.0,48.6,top_second_pass.rst
top-8,tropea_so,8_grt,-364.2,-913468.2,-166.3,808,,24694.0,48.6,top_second_pass.rst
top-8,tropea_so,10_final,-375.5,-1348676.4,-150.9,808,8739,24694.0,48.6,top_second_pass.rst
top-9,tropea_so,8_grt,-372.8,-1006948.2,-122.5,687,,24694.4,48.6,top_second_pass.rst
cluster-17,so_cluster,10_final,-60.4,-5991.7,-16.1,0,0,5188.9,49.2,cluster_rerun.rst
cluster-eco-1,so_cluster,9_eco,-382.4,-144041.9,-0.8,4,0,5233.1,49.4,cluster_eco.rst
cluster-eco-2,so_cluster,9_eco,,,,4,,,,cluster_eco.rst
cluster-eco-3,so_cluster,9_eco,,,,0,failed,,,cluster_eco.rst
top-10,tropea_so,6_dpl,-79.5,-236.9,-8.7,1140,,23011.3,48.0,top_rebuild.rst
top-10,tropea_so,7_cts,-373.3,-517002.5,-128.2,,,24783.6,48.6,top_rebuild.rst
top-10,tropea_so,8_grt,,,,3125,,,,top_rebuild.rst
cluster-eco-4,so_cluster,9_eco,-96.8,-7187.2,1.2,4,0,5233.1,49.4,cluster_eco.rst
top-11,tropea_so,6_dpl,-85.5,-530.0,-8.9,446,,,,top_rebuild.rst
top-11,tropea_so,7_cts,-326.0,-344800.0,-138.8,,,,,top_rebuild.rst
top-11,tropea_so,8_grt,-373.7,-880000.0,-158.3,769,,,,top_rebuild.rst
top-11,tropea_so,9_drt,,,,,8952,,,top_rebuild.rst
cluster-18,so_cluster,10_final,-60.4,-5991.7,-16.1,0,0,5188.9,49.2,cluster_rerun.rst
top-12,tropea_so,8_grt,-338.4,-335635.4,-217.6,735,,23985.7,48.3,top_rebuild.rst
top-13,tropea_so,6_dpl,-85.5,-529.9,-8.9,499,,22932.1,47.9,top_rebuild.rst
top-13,tropea_so,7_cts,-307.9,-133593.5,-159.3,,,24015.5,48.3,top_rebuild.rst
top-13,tropea_so,8_grt,-327.1,-316993.0,-181.4,657,,24015.5,48.3,top_rebuild.rst
top-13,tropea_so,9_drt,-399.2,-484298.9,-202.0,,9407,24015.5,48.3,top_rebuild.rst
top-13,tropea_so,10_final,-399.2,-484298.9,-202.0,,9407,24015.5,48.3,top_rebuild.rst
top-14,tropea_so,7_cts,-334.2,-138684.1,-93.7,,,24162.9,48.4,top_rebuild.rst
top-14,tropea_so,8_grt,-357.2,-395931.6,-148.6,697,,24162.9,48.4,top_rebuild.rst
top-15,tropea_so,7_cts,-307.9,-147644.6,-161.1,,,,,top_rebuild.rst
top-16,tropea_so,7_cts,-127.7,-29875.4,-100.3,,,24167.8,48.4,top_rebuild.rst
top-16,tropea_so,8_grt,-269.4,-156263.2,-136.8,664,,24167.8,48.4,top_rebuild.rst
top-17,tropea_so,7_cts,-129.8,-28800.4,-157.0,,,24212.5,48.4,top_rebuild.rst
top-18,tropea_so,6_dpl,-119.1,-235.4,-9.6,,,23862.4,48.3,top_logic_depth.rst
cluster-19,so_cluster,9_eco,-489.6,-140361.3,-80.0,32,0,5332.7,49.9,cluster_closure.rst
cluster-20,so_cluster,9_eco,-233.8,-66255.1,0.8,38,0,5303.2,49.8,cluster_closure.rst
top-19,tropea_so,7_cts,-124.2,-15661.3,-122.2,,,24036.0,48.3,top_clock_balance.rst
top-20,tropea_so,7_cts,-221.2,-42124.3,-221.0,,,24036.4,48.3,top_clock_balance.rst
eco-1,tropea_so,9_eco,,,,0,,,,eco_physical.rst
top-21,tropea_so,6_dpl,-101.5,-242.2,-10.2,740,,23693.7,48.2,top_rebuild_21.rst
eco-2,tropea_so,1_synth,,,,,,,,eco_physical.rst
top-22,tropea_so,6_dpl,-13.2,-13.2,0.6,1311,,23749.5,48.2,top_density_22.rst
top-23,tropea_so,6_dpl,-88.4,-171.5,-30.7,1248,,23721.7,48.2,top_density_22.rst
cluster-21,so_cluster,10_final,-38.1,-499.0,-2.5,0,0,5198.9,49.3,cluster_closure.rst
cluster-22,so_cluster,9_drt,-94.3,-2238.6,-11.6,0,0,,49.2,cluster_closure.rst
top-23,tropea_so,8_grt,-208.3,-185175.9,-168.4,1951,,,48.7,top_density_22.rst
cluster-scan-1,so_cluster,8_grt,-10.0,-25.0,-2.0,0,,5198.9,49.3,cluster_scan_order.rst
cluster-scan-2,so_cluster,9_drt,-37.0,-386.1,-13.8,0,0,5031.8,48.5,cluster_scan_order.rst
cluster-scan-3,so_cluster,9_drt,-26.1,-283.7,1.3,0,0,5081.5,48.7,cluster_scan_order.rst
top-22,tropea_so,7_cts,-5352.5,-9314301.7,-6065.9,,,24986.7,48.7,top_clock_trunk.rst
cluster-23,so_cluster,10_final,-20.5,-30.3,-1.1,0,0,5071.8,48.7,cluster_closure.rst
top-24,tropea_so,7_cts,,,,,,,,top_clock_trunk.rst
cluster-24,so_cluster,10_final,4.9,0.0,-0.8,0,0,5074.3,48.7,cluster_closure.rst
top-trunk-1,tropea_so,7_cts,,,,,,,,top_clock_trunk.rst
top-trunk-2,tropea_so,7_cts,,,,,,,,top_clock_trunk.rst
top-trunk-3,tropea_so,7_cts,-221.9,-2425.0,-82.5,,,25000.6,48.7,top_clock_trunk.rst
top-trunk-4,tropea_so,7_cts,,,,,,,,top_clock_trunk.rst
top-25,tropea_so,6_dpl,-93.0,-343.5,-13.6,6292,,23643.2,48.2,top_channels.rst
top-26,tropea_so,6_dpl,-90.5,-1229.0,-13.0,15813,,23699.1,48.2,top_channels.rst
top-28,tropea_so,6_dpl,-113.2,-1070.8,-13.3,308,,23653.5,48.2,top_commit_region.rst
top-27,tropea_so,8_grt,-139.7,-2236.4,9.4,61,,25910.7,49.0,top_commit_region.rst
top-28,tropea_so,8_grt,-153.6,-1222.6,8.2,72,,25831.8,49.0,top_commit_region.rst
top-28,tropea_so,8_grt,-250.4,-178386.8,-32.0,0,,25831.8,49.0,top_commit_region.rst
top-29,tropea_so,8_grt,-220.3,-69167.9,-6.3,0,,26486.6,49.3,top_commit_region.rst
top-30,tropea_so,8_grt,-284.1,-18939.9,-16.6,0,,26524.4,49.3,top_grt_repair.rst
top-31,tropea_so,8_grt,-54.6,-547.6,-17.0,0,,26318.5,49.2,top_grt_repair.rst
top-33,tropea_so,8_grt,-47.2,-182.1,10.6,0,,26052.1,49.1,top_grt_repair.rst
cluster-25,so_cluster,7_cts,,,,,,,,port_faults.rst
cluster-26,so_cluster,8_grt,,,,112,,,,port_faults.rst
cluster-27,so_cluster,10_final,-28.1,-326.6,-0.6,0,0,5173.9,49.2,port_faults.rst
top-34,tropea_so,6_dpl,-49.3,-97.9,-16.1,,,23619.1,48.2,port_faults.rst
top-34,tropea_so,7_cts,-111.2,-376.6,7.5,,,25722.8,49.0,port_faults.rst
top-34,tropea_so,8_grt,-4.2,-4.2,11.8,0,,26134.6,49.1,port_faults.rst
cluster-28-trial,so_cluster,9_eco,-36.1,-447.6,-0.7,0,0,5173.8,49.2,port_faults.rst
cluster-29,so_cluster,6_dpl,-21.0,-1032.2,-1.9,2018,,4665.4,46.8,port_faults.rst
top-34,tropea_so,9_drt,-51.6,-857.9,-71.6,0,0,26134.6,49.1,port_faults.rst
top-34,tropea_so,9_eco,,,,,,,,port_faults.rst
top-35,tropea_so,7_cts,-111.7,-651.5,8.4,,,25700.7,49.0,port_faults.rst
top-35,tropea_so,8_grt,-27.6,-83.6,11.9,0,,26082.4,49.1,port_faults.rst
top-35,tropea_so,9_drt,-95.6,-4274.3,-4.0,0,0,26082.4,49.1,port_faults.rst
top-35,tropea_so,9_eco,-4.3,-12.8,-2.9,0,0,26092.1,49.1,port_faults.rst
top-35,tropea_so,10_final,-3.9,-3.9,0.0,0,0,26092.1,49.1,port_faults.rst
eco-3,tropea_so_eco,10_final,-38.0,-227.9,-3.8,,0,26092.5,49.1,port_faults.rst
top-36,tropea_so,6_dpl,-49.3,-97.9,-16.1,,,23619.1,48.2,port_faults.rst
top-36,tropea_so,7_cts,-111.7,-651.5,8.4,,,25700.7,49.0,port_faults.rst
top-36,tropea_so,8_grt,-1.9,-1.9,11.2,0,,26135.7,49.1,port_faults.rst
