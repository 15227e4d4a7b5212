# bank flow settings with the signal layers raised to the top's M7
include flow/bank/config.mk
export MAX_ROUTING_LAYER = M7
