run,level,lanes,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,record
synth-1,pcl_slice,3,synthesis,-0.066,-1.720,,,,8053.1,15776,synthesis_lanes.rst
synth-1,malinau_pcl,3,synthesis,0.054,0.000,,,,15113.2,13595,synthesis_lanes.rst
synth-1-lanes2,pcl_slice,2,synthesis,-0.049,-3.392,,,,7466.9,12013,synthesis_lanes.rst
synth-1-lanes2,malinau_pcl,2,synthesis,0.054,0.000,,,,15113.2,13595,synthesis_lanes.rst
place-1,pcl_slice,3,global placement,0.0528,0.000,,,,8677,17417,first_placement.rst
place-1,pcl_slice,3,detailed placement,0.0537,0.000,,,,8677,17418,first_placement.rst
place-1,malinau_pcl,3,global placement,-0.1140,-2.328,,,,84017,19795,first_placement.rst
place-1,malinau_pcl,3,detailed placement,-0.0749,-1.227,,,,84021,19852,first_placement.rst
place-2,pcl_slice,3,global placement,0.0279,0.000,,,,8730,17986,top_timing_fix.rst
place-2,pcl_slice,3,detailed placement,0.0365,0.000,,,,8730,17986,top_timing_fix.rst
place-2-before,malinau_pcl,3,global placement,-0.1382,-2.626,,,,,,top_timing_fix.rst
place-2-before,malinau_pcl,3,detailed placement,-0.1845,-1.837,,,,,,top_timing_fix.rst
place-2,malinau_pcl,3,global placement,0.0063,0.000,,,,84885,24112,top_timing_fix.rst
place-2,malinau_pcl,3,detailed placement,0.0365,0.000,,,,84885,24112,top_timing_fix.rst
