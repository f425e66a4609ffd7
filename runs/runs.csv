run,lanes,stage,synth_cells,placed_cells,cell_area_um2,core_um,utilization,wns_ps,tns_ps,hold_ps,overflow,drc,record
synth32,32,synthesis,39953,,5709.6,183.600x113.130,0.621,4,0,,,,first_synthesis.rst
synth16,16,synthesis,27680,,4040.2,170.208x104.760,0.622,3,0,,,,first_synthesis.rst
place32,32,placement,39953,43866,6587.2,183.600x113.130,0.634,11.7,0.0,,,,first_placement.rst
place16,16,placement,27680,31140,4779.8,170.208x104.760,0.637,22.8,0.0,,,,first_placement.rst
route32,32,detailed routing,39970,,,183.600x113.130,,15.7,,7.2,8,927,first_routing.rst
route32_pins,32,detailed routing,38061,,,179.712x110.700,,7.8,0.0,8.3,12,0,clean_routing.rst
cts32_lead,32,clock trees,38061,,,179.712x110.700,,5.7,0.0,6.9,,,macro_clock_lead.rst
signoff32_first,32,sign-off,38041,,6363.1,179.712x110.700,,16.5,0.0,-168.0,4,0,first_signoff.rst
signoff32,32,sign-off,38041,44348,6375.5,179.712x110.700,0.659,16.7,0.0,5.9,3,0,first_signoff.rst
