run,lanes,stage,synth_cells,placed_cells,cell_area_um2,core_um,utilization,wns_ps,tns_ps,hold_ps,overflow,drc,record
synth32,32,synthesis,39953,,5709.6,183.600x113.130,0.621,4,0,,,,first_synthesis.rst
synth16,16,synthesis,27680,,4040.2,170.208x104.760,0.622,3,0,,,,first_synthesis.rst
place32,32,placement,39953,43866,6587.2,183.600x113.130,0.634,11.7,0.0,,,,first_placement.rst
place16,16,placement,27680,31140,4779.8,170.208x104.760,0.637,22.8,0.0,,,,first_placement.rst
route32,32,detailed routing,39970,,,183.600x113.130,,15.7,,7.2,8,927,first_routing.rst
