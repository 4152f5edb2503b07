# the kit's fanout limit, which the moved loads must keep on every scan_en net
set eco_max_fanout 8
