# Bad flow settings for the floorplan check: signals allowed up to M9 and one corner only
export MAX_ROUTING_LAYER = M9
export CORNERS = slow
