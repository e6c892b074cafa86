# SUPPLY CONNECTIONS
# Cells that placement adds (port buffers, timing buffers) get their supply pins here, not only at the final report
global_connect
