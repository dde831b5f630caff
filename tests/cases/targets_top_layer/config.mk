# The top's placement settings with signal routing raised to M8.
TOP_PLACE_SETTINGS = \
	PLACE_DENSITY=0.60 \
	MAX_WIRE_LENGTH=80 \
	MIN_ROUTING_LAYER=M2 \
	MAX_ROUTING_LAYER=M8
