# sha256 of release 1.3's rtl/ and model/ (commit b5b4576), written by make base-record
10a0bb1670bc528d3f9cfe2301fb7c3b1f3f1ac2a81ff43c40eed41ed0827380  model/firebrat_model.py
b5113ad80c780a1b767a1f3fbfed183222826e69dde4e425664afe5a2c756987  model/murphi/README.rst
7f22d22d2bb2df49e5d803f5343ab69746c09d4cf5cd342b4917e1f885d61ff6  model/murphi/egress_regions.m
cc202c9fa0eef30738d11f509901bccc40065650bf8e2703bc877731032e7a24  model/murphi/link.m
13ec901334f04759bc01fd35e342fed0005b43aed631a148a0a65e1ea1507497  model/murphi/model.mk
36d916a7175b80f5b1749f022f3afcfdd466a3c5db4f19391a0a06e1edfc4b8a  model/murphi/sequencer.m
fd95038cf1a02bf1beeab741e093d17d15b5756b72d985e0e8ca1aeaf572531f  model/test_model.py
ab29ef2dcd427a5f869d72440f260ce04a9baa92cfdff05d55ad3538aa111e12  rtl/common/clock_gate.sv
7dad63947205e92d04b8f4f276df52a2a22a507c97747ab7beae0c1f88b489ce  rtl/common/sram_2clk_128x64.sv
b64630487811ca972536f5b57b66245de1382dd70a3ca93dba189e23bbb1a448  rtl/common/sync_bit.sv
219476bea7943c2d6f4ef885a5816decc8685e21d786f468deedd019a538a844  rtl/common/sync_reset.sv
0df8226a03c0556ebfe6453b925b982eea6aebe4456422d1b75615814f5d9990  rtl/tile/firebrat_tile.sv
ca1cea6ac7f46612feba17b7357085d5084134be520bf75e79d6a6c19a3c61b3  rtl/tile/tile_config.sv
2935c4b0c853e46f6c5edc899e4a3f185d135239e5fb5ef61b74af91bdcdcab7  rtl/tile/tile_link_in.sv
e4af5202f662f5737f3372ba37d74088fc3daf710e85414c36c4f76a530f0ab1  rtl/tile/tile_link_out.sv
b5f416fe414dfcb1b8d5dcd8bf8046ecde86556b36728bf15fdb5f4fccb33293  rtl/tile/tile_local_store.sv
cd389903569c6095752dc02c5e886b4acece13f2a8c70727bf12af269ef185ed  rtl/tile/tile_mac_lane.sv
f0e1fd3f4af7231ab66a857151f98d443e58d424574b4794c806f9504aacce50  rtl/tile/tile_pkg.sv
a82049d4dba8a3b7768c8af8f9ef7d7d244aa422c1214c3e8b24af204a2ea457  rtl/tile/tile_readout.sv
e8c9a30b0d33543d355aff99443eac14da162d7848eba0f103c0f5e678f41f77  rtl/tile/tile_sequencer.sv
2878f50e30fb05544c4f4ccc9dd2cc30527e383a596fcf3c4fad95bd450be770  rtl/top/cfg_bridge.sv
2c5d9d55ec87f4f19a47269ab30118c4df33c5a27f5ec33769361f6ac4990798  rtl/top/egress_packer.sv
192094d8ec28dbf860b5bd388cedcb05d6d645361d0ae7536e074703e1f90f94  rtl/top/egress_reader.sv
a088c92f79e9701206ab998a40033178fd14c81b0e37ae0d519ec1e8281092a9  rtl/top/firebrat.sv
238499a94014dcd28fd036750e3945bde84e68c7d58f52c4f752757875085748  rtl/top/ingress_feeder.sv
9388cfab9dd4d54ecd0c8d4301c2b2f17af769eb15a028ddab367d61ef63eebf  rtl/top/ingress_writer.sv
a30e191132605ebb7f09061b3d66d8a27195331eee9778f47f37a96b5fb5d46c  rtl/top/reg_block.sv
