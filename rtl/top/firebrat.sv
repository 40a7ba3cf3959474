// Firebrat stream array top

module firebrat (
  input  logic        clk_core,
  input  logic        clk_fab,
  input  logic        rst_core_n,
  input  logic        rst_fab_n,
  input  logic        ing_valid,
  input  logic [8:0]  ing_addr,
  input  logic [63:0] ing_data,
  output logic        egr_valid,
  output logic        egr_last,
  output logic [63:0] egr_data,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic        reg_err,
  output logic [31:0] reg_rdata,
  output logic        reg_irq,
  input  logic        scan_en,
  input  logic [17:0] scan_in,
  output logic [17:0] scan_out
);

  // Resets
  logic core_in_reset;
  logic core_ack;
  logic core_link_reset_n;
  logic fabric_in_reset;
  logic fabric_ack;
  logic fabric_sees_core_reset;
  logic fabric_sees_core_flag;
  logic fabric_reset_n;
  logic fabric_link_reset_n;

  // Register settings and status
  logic        egress_pause;
  logic [10:0] frame_length;
  logic [10:0] block_length;
  logic [10:0] fill_length;
  logic        drop_event;
  logic [1:0]  ingress_returned_event;
  logic        egress_block_event;
  logic [1:0]  ingress_core_owns;
  logic        ingress_next_half;
  logic [3:0]  egress_fabric_owns;

  // Ingress
  logic [3:0]       ingress_write_enable;
  logic [6:0]       ingress_write_address;
  logic [63:0]      ingress_write_data;
  logic [3:0]       ingress_read_enable;
  logic [6:0]       ingress_read_address;
  logic [3:0][63:0] ingress_read_data;
  logic [1:0]       ingress_request;
  logic [1:0]       ingress_ack;
  logic [1:0][7:0]  ingress_last_word;
  logic [1:0][10:0] ingress_frame_length;
  logic [1:0][10:0] ingress_block_length;
  logic [1:0][10:0] ingress_fill_length;

  // Egress
  logic [1:0]       egress_write_enable;
  logic [6:0]       egress_write_address;
  logic [63:0]      egress_write_data;
  logic [1:0]       egress_read_enable;
  logic [6:0]       egress_read_address;
  logic [1:0][63:0] egress_read_data;
  logic [3:0]       egress_request;
  logic [3:0]       egress_ack;
  logic [3:0][5:0]  egress_last_word;
  logic [3:0][63:0] egress_block_end;

  // Configuration
  logic             bridge_enable;
  logic             bridge_start;
  logic [2:0]       bridge_kind;
  logic [2:0]       bridge_tile;
  logic [6:0]       bridge_address;
  logic [31:0]      bridge_write_data;
  logic             bridge_done;
  logic [31:0]      bridge_read_data;
  logic [7:0]       cfg_valid;
  logic             cfg_write;
  logic [6:0]       cfg_addr;
  logic [31:0]      cfg_wdata;
  logic [7:0][31:0] cfg_rdata;
  logic [7:0]       tile_busy;
  logic             commit_request;
  logic             commit_pending;

  // Ring
  logic [8:0]        ring_valid;
  logic [8:0][33:0]  ring_data;
  logic [8:0]        ring_credit;
  logic [7:0][3:0]   tile_scan_in;
  logic [7:0][3:0]   tile_scan_out;

  // Synchronize and sequence the resets
  sync_reset u_core_reset (
    .clk           (clk_core),
    .reset_pin_n   (rst_core_n),
    .peer_pin_n    (rst_fab_n),
    .peer_in_reset (fabric_in_reset),
    .peer_ack      (fabric_ack),
    .in_reset      (core_in_reset),
    .ack           (core_ack),
    .peer_reset    (),
    .peer_seen     (),
    .reset_n       (),
    .link_reset_n  (core_link_reset_n)
  );

  sync_reset u_fabric_reset (
    .clk           (clk_fab),
    .reset_pin_n   (rst_fab_n),
    .peer_pin_n    (rst_core_n),
    .peer_in_reset (core_in_reset),
    .peer_ack      (core_ack),
    .in_reset      (fabric_in_reset),
    .ack           (fabric_ack),
    .peer_reset    (fabric_sees_core_reset),
    .peer_seen     (fabric_sees_core_flag),
    .reset_n       (fabric_reset_n),
    .link_reset_n  (fabric_link_reset_n)
  );

  // Register block
  reg_block #(
    .LANES (tile_pkg::TILE_LANES)
  ) u_reg_block (
    .clk_fab                (clk_fab),
    .reset_n                (fabric_reset_n),
    .scan_en                (scan_en),
    .core_in_reset          (fabric_sees_core_reset),
    .core_flag_seen         (fabric_sees_core_flag),
    .reg_req                (reg_req),
    .reg_we                 (reg_we),
    .reg_addr               (reg_addr),
    .reg_wdata              (reg_wdata),
    .reg_ack                (reg_ack),
    .reg_err                (reg_err),
    .reg_rdata              (reg_rdata),
    .reg_irq                (reg_irq),
    .egress_pause           (egress_pause),
    .frame_length           (frame_length),
    .block_length           (block_length),
    .fill_length            (fill_length),
    .ingress_core_owns      (ingress_core_owns),
    .ingress_next_half      (ingress_next_half),
    .egress_fabric_owns     (egress_fabric_owns),
    .tile_busy              (tile_busy),
    .drop_event             (drop_event),
    .ingress_returned_event (ingress_returned_event),
    .egress_block_event     (egress_block_event),
    .egress_word            (egr_valid),
    .egress_word_last       (egr_last),
    .bridge_enable          (bridge_enable),
    .bridge_start           (bridge_start),
    .bridge_kind            (bridge_kind),
    .bridge_tile            (bridge_tile),
    .bridge_address         (bridge_address),
    .bridge_write_data      (bridge_write_data),
    .bridge_done            (bridge_done),
    .bridge_read_data       (bridge_read_data)
  );

  // Configuration bridge
  cfg_bridge u_cfg_bridge (
    .clk_fab        (clk_fab),
    .fabric_reset_n (fabric_link_reset_n),
    .fabric_enable  (bridge_enable),
    .start          (bridge_start),
    .kind           (bridge_kind),
    .tile           (bridge_tile),
    .address        (bridge_address),
    .write_data     (bridge_write_data),
    .done           (bridge_done),
    .read_data      (bridge_read_data),
    .clk_core       (clk_core),
    .core_reset_n   (core_link_reset_n),
    .scan_en        (scan_en),
    .cfg_valid      (cfg_valid),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_rdata      (cfg_rdata),
    .commit_request (commit_request),
    .commit_pending (commit_pending)
  );

  // Ingress writer and SRAMs
  ingress_writer u_ingress_writer (
    .clk_fab            (clk_fab),
    .reset_n            (fabric_reset_n),
    .link_reset_n       (fabric_link_reset_n),
    .scan_en            (scan_en),
    .ing_valid          (ing_valid),
    .ing_addr           (ing_addr),
    .ing_data           (ing_data),
    .frame_length       (frame_length),
    .block_length       (block_length),
    .fill_length        (fill_length),
    .sram_write_enable  (ingress_write_enable),
    .sram_write_address (ingress_write_address),
    .sram_write_data    (ingress_write_data),
    .half_request       (ingress_request),
    .half_ack           (ingress_ack),
    .half_last_word     (ingress_last_word),
    .half_frame_length  (ingress_frame_length),
    .half_block_length  (ingress_block_length),
    .half_fill_length   (ingress_fill_length),
    .core_owns          (ingress_core_owns),
    .next_half          (ingress_next_half),
    .drop_event         (drop_event),
    .returned_event     (ingress_returned_event)
  );

  for (genvar s = 0; s < 4; s++) begin : g_ingress_sram
    sram_2clk_128x64 u_sram (
      .write_clk     (clk_fab),
      .write_enable  (ingress_write_enable[s]),
      .write_address (ingress_write_address),
      .write_data    (ingress_write_data),
      .read_clk      (clk_core),
      .read_enable   (ingress_read_enable[s]),
      .read_address  (ingress_read_address),
      .read_data     (ingress_read_data[s]),
      .scan_en       (scan_en)
    );
  end

  // Ingress feeder into tile 0
  ingress_feeder u_ingress_feeder (
    .clk_core          (clk_core),
    .reset_n           (core_link_reset_n),
    .scan_en           (scan_en),
    .half_request      (ingress_request),
    .half_ack          (ingress_ack),
    .half_last_word    (ingress_last_word),
    .half_frame_length (ingress_frame_length),
    .half_block_length (ingress_block_length),
    .half_fill_length  (ingress_fill_length),
    .sram_read_enable  (ingress_read_enable),
    .sram_read_address (ingress_read_address),
    .sram_read_data    (ingress_read_data),
    .commit_request    (commit_request),
    .commit_pending    (commit_pending),
    .out_valid         (ring_valid[0]),
    .out_data          (ring_data[0]),
    .out_credit        (ring_credit[0])
  );

  // Egress packer from tile 7 and SRAMs
  egress_packer u_egress_packer (
    .clk_core           (clk_core),
    .reset_n            (core_link_reset_n),
    .scan_en            (scan_en),
    .in_valid           (ring_valid[8]),
    .in_data            (ring_data[8]),
    .in_credit          (ring_credit[8]),
    .sram_write_enable  (egress_write_enable),
    .sram_write_address (egress_write_address),
    .sram_write_data    (egress_write_data),
    .region_request     (egress_request),
    .region_ack         (egress_ack),
    .region_last_word   (egress_last_word),
    .region_block_end   (egress_block_end)
  );

  for (genvar s = 0; s < 2; s++) begin : g_egress_sram
    sram_2clk_128x64 u_sram (
      .write_clk     (clk_core),
      .write_enable  (egress_write_enable[s]),
      .write_address (egress_write_address),
      .write_data    (egress_write_data),
      .read_clk      (clk_fab),
      .read_enable   (egress_read_enable[s]),
      .read_address  (egress_read_address),
      .read_data     (egress_read_data[s]),
      .scan_en       (scan_en)
    );
  end

  // Egress reader to the port
  egress_reader u_egress_reader (
    .clk_fab            (clk_fab),
    .reset_n            (fabric_link_reset_n),
    .scan_en            (scan_en),
    .pause              (egress_pause),
    .region_request     (egress_request),
    .region_ack         (egress_ack),
    .region_last_word   (egress_last_word),
    .region_block_end   (egress_block_end),
    .sram_read_enable   (egress_read_enable),
    .sram_read_address  (egress_read_address),
    .sram_read_data     (egress_read_data),
    .egr_valid          (egr_valid),
    .egr_last           (egr_last),
    .egr_data           (egr_data),
    .fabric_owns        (egress_fabric_owns),
    .block_event        (egress_block_event)
  );

  // Tiles, chained west to east
  for (genvar t = 0; t < 8; t++) begin : g_tile_scan
    assign tile_scan_in[t][0] = scan_in[2 * t];
    assign tile_scan_in[t][1] = tile_scan_out[t][0];
    assign tile_scan_in[t][2] = scan_in[2 * t + 1];
    assign tile_scan_in[t][3] = tile_scan_out[t][2];
    assign scan_out[2 * t] = tile_scan_out[t][1];
    assign scan_out[2 * t + 1] = tile_scan_out[t][3];
  end

  // Leave the top's own chains to the layout
  assign scan_out[17:16] = 2'b00;

  firebrat_tile u_tile_0 (
    .clk_core   (clk_core),
    .rst_n      (core_link_reset_n),
    .in_valid   (ring_valid[0]),
    .in_data    (ring_data[0]),
    .in_credit  (ring_credit[0]),
    .out_valid  (ring_valid[1]),
    .out_data   (ring_data[1]),
    .out_credit (ring_credit[1]),
    .cfg_valid  (cfg_valid[0]),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_rdata  (cfg_rdata[0]),
    .sts_busy   (tile_busy[0]),
    .scan_en    (scan_en),
    .scan_in    (tile_scan_in[0]),
    .scan_out   (tile_scan_out[0])
  );

  firebrat_tile u_tile_1 (
    .clk_core   (clk_core),
    .rst_n      (core_link_reset_n),
    .in_valid   (ring_valid[1]),
    .in_data    (ring_data[1]),
    .in_credit  (ring_credit[1]),
    .out_valid  (ring_valid[2]),
    .out_data   (ring_data[2]),
    .out_credit (ring_credit[2]),
    .cfg_valid  (cfg_valid[1]),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_rdata  (cfg_rdata[1]),
    .sts_busy   (tile_busy[1]),
    .scan_en    (scan_en),
    .scan_in    (tile_scan_in[1]),
    .scan_out   (tile_scan_out[1])
  );

  firebrat_tile u_tile_2 (
    .clk_core   (clk_core),
    .rst_n      (core_link_reset_n),
    .in_valid   (ring_valid[2]),
    .in_data    (ring_data[2]),
    .in_credit  (ring_credit[2]),
    .out_valid  (ring_valid[3]),
    .out_data   (ring_data[3]),
    .out_credit (ring_credit[3]),
    .cfg_valid  (cfg_valid[2]),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_rdata  (cfg_rdata[2]),
    .sts_busy   (tile_busy[2]),
    .scan_en    (scan_en),
    .scan_in    (tile_scan_in[2]),
    .scan_out   (tile_scan_out[2])
  );

  firebrat_tile u_tile_3 (
    .clk_core   (clk_core),
    .rst_n      (core_link_reset_n),
    .in_valid   (ring_valid[3]),
    .in_data    (ring_data[3]),
    .in_credit  (ring_credit[3]),
    .out_valid  (ring_valid[4]),
    .out_data   (ring_data[4]),
    .out_credit (ring_credit[4]),
    .cfg_valid  (cfg_valid[3]),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_rdata  (cfg_rdata[3]),
    .sts_busy   (tile_busy[3]),
    .scan_en    (scan_en),
    .scan_in    (tile_scan_in[3]),
    .scan_out   (tile_scan_out[3])
  );

  firebrat_tile u_tile_4 (
    .clk_core   (clk_core),
    .rst_n      (core_link_reset_n),
    .in_valid   (ring_valid[4]),
    .in_data    (ring_data[4]),
    .in_credit  (ring_credit[4]),
    .out_valid  (ring_valid[5]),
    .out_data   (ring_data[5]),
    .out_credit (ring_credit[5]),
    .cfg_valid  (cfg_valid[4]),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_rdata  (cfg_rdata[4]),
    .sts_busy   (tile_busy[4]),
    .scan_en    (scan_en),
    .scan_in    (tile_scan_in[4]),
    .scan_out   (tile_scan_out[4])
  );

  firebrat_tile u_tile_5 (
    .clk_core   (clk_core),
    .rst_n      (core_link_reset_n),
    .in_valid   (ring_valid[5]),
    .in_data    (ring_data[5]),
    .in_credit  (ring_credit[5]),
    .out_valid  (ring_valid[6]),
    .out_data   (ring_data[6]),
    .out_credit (ring_credit[6]),
    .cfg_valid  (cfg_valid[5]),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_rdata  (cfg_rdata[5]),
    .sts_busy   (tile_busy[5]),
    .scan_en    (scan_en),
    .scan_in    (tile_scan_in[5]),
    .scan_out   (tile_scan_out[5])
  );

  firebrat_tile u_tile_6 (
    .clk_core   (clk_core),
    .rst_n      (core_link_reset_n),
    .in_valid   (ring_valid[6]),
    .in_data    (ring_data[6]),
    .in_credit  (ring_credit[6]),
    .out_valid  (ring_valid[7]),
    .out_data   (ring_data[7]),
    .out_credit (ring_credit[7]),
    .cfg_valid  (cfg_valid[6]),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_rdata  (cfg_rdata[6]),
    .sts_busy   (tile_busy[6]),
    .scan_en    (scan_en),
    .scan_in    (tile_scan_in[6]),
    .scan_out   (tile_scan_out[6])
  );

  firebrat_tile u_tile_7 (
    .clk_core   (clk_core),
    .rst_n      (core_link_reset_n),
    .in_valid   (ring_valid[7]),
    .in_data    (ring_data[7]),
    .in_credit  (ring_credit[7]),
    .out_valid  (ring_valid[8]),
    .out_data   (ring_data[8]),
    .out_credit (ring_credit[8]),
    .cfg_valid  (cfg_valid[7]),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_rdata  (cfg_rdata[7]),
    .sts_busy   (tile_busy[7]),
    .scan_en    (scan_en),
    .scan_in    (tile_scan_in[7]),
    .scan_out   (tile_scan_out[7])
  );

endmodule
