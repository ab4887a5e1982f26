# buffers that placement repair added come without supply connections
global_connect
