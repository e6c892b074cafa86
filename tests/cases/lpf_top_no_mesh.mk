export MESH_TRACKS = 0
