# SUPPLY PINS
# Buffers that placement repair adds join VDD and VSS here, so that the placed database has no
# floating supply pin.
global_connect
