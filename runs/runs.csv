run,rtl,stage,wns_ns,tns_ns,hold_ns,overflow,drc,core_area_um2,cells,note
001_flow_checks,none,detail_place,,,,,not routed,,,placeholder netlist with the block's ports and macros; the flow's stops and the placement check each seen to fail once
002_first_synthesis,7650da0,synthesis,,,,,,,43083,17381 registers; 47 clock gates; LANES=2 refused
003_first_placement,7650da0 with uncommitted unit edits,detail_place,-0.419,-0.463,0.433,0% over 100%,not routed,5628035,60470,scan_en to scan_out paths of the flow mode
003_first_placement,7650da0,detail_place,0.441,0.000,0.332,0% over 100% (tightest 107%),not routed,5628035,60919,scan outputs gated at their pins; registers held inside the clock reach; second repair
