# Supply pins of the buffers that repair added in this stage
global_connect
