# Port buffers, repair buffers and tie cells added since the power grid join their supplies.
global_connect
