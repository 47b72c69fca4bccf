run,level,stage reached,setup WNS (ps),setup TNS (ps),hold WNS (ps),global route overflow (tracks),DRC count,design area (um2),placed instances,record
slice-1,harq_slice,detailed placement,-67.7,-1173.6,3.7,not run,not run,13357,49241,slice_utilization.rst
slice-2,harq_slice,detailed placement,-60.5,-1627.6,0.7,not run,not run,not recorded,48985,slice_utilization.rst
top-1,harq_buffer,macro placement (MPL-0005),,,,not run,not run,,,mirrored_tracks.rst
slice-3,harq_slice,global route,-63.1,-1908.9,-10.9,23,not run,13379,49917,stale_netlist.rst
top-2,harq_buffer,detailed placement,-603.6,-453670.8,12.4,not run,not run,168868,68435,top_placement.rst
top-3,harq_buffer,detailed placement,-2170.8,-2056713.7,4.3,not run,not run,168615,66803,top_placement.rst
top-4,harq_buffer,global route,-714.8,-472210.9,1.8,195170,not run,168234,63353,top_placement.rst
slice-4,harq_slice,global route,-19.1,-74.8,-3.6,68,not run,11164,39951,slice_placement.rst
top-5,harq_buffer,global route,-876.5,-1350312.6,10.7,331879,not run,137038,67453,top_placement.rst
