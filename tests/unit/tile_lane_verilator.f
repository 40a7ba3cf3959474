--assert
--timescale 1ps/1ps
-Wno-SPECIFYIGN
-f tests/unit/tile_lane.f
