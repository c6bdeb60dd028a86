# buffers added by repair since the floorplan join the supply nets
global_connect
