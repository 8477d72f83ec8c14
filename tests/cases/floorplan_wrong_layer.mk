# Lane settings with a routing layer above the plan, which check_floorplan must reject
export MAX_ROUTING_LAYER = TopMetal1
