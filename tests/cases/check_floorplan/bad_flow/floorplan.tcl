# Layer settings of a lane flow that routes over M6
set_routing_layers -signal M2-M7 -clock M4-M7
