export SPINE_WIDTH = 44
