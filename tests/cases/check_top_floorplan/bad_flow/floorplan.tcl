# Layer settings of a top flow that routes signals over M8
set_routing_layers -signal M2-M8 -clock M2-M7
