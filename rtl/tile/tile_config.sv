// Tile configuration registers

module tile_config (
  input  logic              clk_core,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              cfg_valid,
  input  logic              cfg_write,
  input  logic [6:0]        cfg_addr,
  input  logic [31:0]       cfg_wdata,
  output logic [31:0]       cfg_rdata,
  input  logic              commit,
  input  logic              busy,
  input  logic              bank,
  input  logic              result_saturated,
  input  logic              sample_popped,
  input  logic              sample_arrived,
  input  logic              item_sent,
  output logic [15:0][30:0] kernel,
  output logic [1:0]        mode,
  output logic        fill_enable
);

  localparam int KERNELS     = 16;
  localparam int CTRL        = 16;
  localparam int STATUS      = 17;
  localparam int SELECTS     = 18;
  localparam int CTRL_BITS   = 3;

  logic                     access_valid;
  logic                     access_write;
  logic [6:0]               access_addr;
  logic [31:0]              access_data;
  logic                     access_clk;
  logic [SELECTS-1:0]       write_select;
  logic [31:0]              write_data;
  logic                     write_clk;
  logic                     write_any;
  logic [KERNELS-1:0][30:0] kernel_shadow;
  logic [KERNELS-1:0]       shadow_clk;
  logic [KERNELS-1:0]       active_clk;
  logic [CTRL_BITS-1:0]     ctrl_shadow;
  logic [CTRL_BITS-1:0]     ctrl_active;
  logic                     ctrl_shadow_clk;
  logic                     pending;
  logic                     saturated;
  logic [31:0]              samples;
  logic [31:0]              sent;
  logic                     samples_clk;
  logic                     samples_high_clk;
  logic                     sent_clk;
  logic                     sent_high_clk;
  logic [31:0]              cycles;
  logic [31:0]              cycles_snapshot;
  logic [31:0]              arrival;
  logic                     arrival_clk;
  logic                     arrival_high_clk;
  logic                     arrival_stale;
  logic                     cycles_high_clk;
  logic                     read_counter;
  logic [31:0]              status;
  logic [31:0]              read_value;
  logic                     read_clk;

  // Register the access
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
      access_write <= 1'b0;
    end else begin
      access_valid <= cfg_valid;
      access_write <= cfg_write;
    end
  end

  clock_gate u_access_gate (
    .clk         (clk_core),
    .enable      (cfg_valid),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_addr <= cfg_addr;
    access_data <= cfg_wdata;
  end

  // Decode the write into one select per register
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      write_select <= '0;
    end else begin
      for (int i = 0; i < SELECTS; i++) begin
        write_select[i] <= access_valid && access_write && (access_addr == 7'(i));
      end
    end
  end

  clock_gate u_write_gate (
    .clk         (clk_core),
    .enable      (access_valid),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_data <= access_data;
  end

  assign write_any = |write_select[CTRL:0];

  // Write the kernel shadow entries
  for (genvar i = 0; i < KERNELS; i++) begin : g_kernel
    clock_gate u_shadow_gate (
      .clk         (clk_core),
      .enable      (write_select[i] | !rst_n),
      .test_enable (scan_en),
      .gated_clk   (shadow_clk[i])
    );

    always_ff @(posedge shadow_clk[i]) begin
      if (!rst_n) begin
        kernel_shadow[i] <= '0;
      end else begin
        kernel_shadow[i] <= write_data[30:0];
      end
    end

    // Copy the entry to the active set at commit
    clock_gate u_active_gate (
      .clk         (clk_core),
      .enable      (commit | !rst_n),
      .test_enable (scan_en),
      .gated_clk   (active_clk[i])
    );

    always_ff @(posedge active_clk[i]) begin
      if (!rst_n) begin
        kernel[i] <= '0;
      end else begin
        kernel[i] <= kernel_shadow[i];
      end
    end
  end

  // Write and commit the control register
  clock_gate u_ctrl_gate (
    .clk         (clk_core),
    .enable      (write_select[CTRL] | commit | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (ctrl_shadow_clk)
  );

  always_ff @(posedge ctrl_shadow_clk) begin
    if (!rst_n) begin
      ctrl_shadow <= '0;
      ctrl_active <= '0;
    end else begin
      if (write_select[CTRL]) begin
        ctrl_shadow <= write_data[CTRL_BITS-1:0];
      end
      if (commit) begin
        ctrl_active <= ctrl_shadow;
      end
    end
  end

  assign mode        = ctrl_active[1:0];
  assign fill_enable = ctrl_active[2];

  // Keep a write made with a commit pending for the next one
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else if (write_any) begin
      pending <= 1'b1;
    end else if (commit) begin
      pending <= 1'b0;
    end
  end

  // Hold saturation until written one to clear
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      saturated <= 1'b0;
    end else if (result_saturated) begin
      saturated <= 1'b1;
    end else if (write_select[STATUS] && write_data[3]) begin
      saturated <= 1'b0;
    end
  end

  // Count popped samples and items sent east
  // The upper 28 bits of each count are clocked only when the lower four carry into them.
  clock_gate u_samples_gate (
    .clk         (clk_core),
    .enable      (sample_popped | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (samples_clk)
  );

  always_ff @(posedge samples_clk) begin
    if (!rst_n) begin
      samples[3:0] <= '0;
    end else begin
      samples[3:0] <= samples[3:0] + 4'd1;
    end
  end

  clock_gate u_samples_high_gate (
    .clk         (clk_core),
    .enable      ((sample_popped & (samples[3:0] == 4'hF)) | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (samples_high_clk)
  );

  always_ff @(posedge samples_high_clk) begin
    if (!rst_n) begin
      samples[31:4] <= '0;
    end else begin
      samples[31:4] <= samples[31:4] + 28'd1;
    end
  end

  clock_gate u_sent_gate (
    .clk         (clk_core),
    .enable      (item_sent | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (sent_clk)
  );

  always_ff @(posedge sent_clk) begin
    if (!rst_n) begin
      sent[3:0] <= '0;
    end else begin
      sent[3:0] <= sent[3:0] + 4'd1;
    end
  end

  clock_gate u_sent_high_gate (
    .clk         (clk_core),
    .enable      ((item_sent & (sent[3:0] == 4'hF)) | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (sent_high_clk)
  );

  always_ff @(posedge sent_high_clk) begin
    if (!rst_n) begin
      sent[31:4] <= '0;
    end else begin
      sent[31:4] <= sent[31:4] + 28'd1;
    end
  end

  // Count cycles since reset
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      cycles[3:0] <= '0;
    end else begin
      cycles[3:0] <= cycles[3:0] + 4'd1;
    end
  end

  clock_gate u_cycles_high_gate (
    .clk         (clk_core),
    .enable      ((cycles[3:0] == 4'hF) | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (cycles_high_clk)
  );

  always_ff @(posedge cycles_high_clk) begin
    if (!rst_n) begin
      cycles[31:4] <= '0;
    end else begin
      cycles[31:4] <= cycles[31:4] + 28'd1;
    end
  end

  // Stamp the latest FIFO write
  clock_gate u_arrival_gate (
    .clk         (clk_core),
    .enable      (sample_arrived | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (arrival_clk)
  );

  always_ff @(posedge arrival_clk) begin
    if (!rst_n) begin
      arrival[3:0] <= '0;
    end else begin
      arrival[3:0] <= cycles[3:0];
    end
  end

  // Copy the upper bits of the cycle count only at the first write after they change
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      arrival_stale <= 1'b0;
    end else if (cycles[3:0] == 4'hF) begin
      arrival_stale <= 1'b1;
    end else if (sample_arrived) begin
      arrival_stale <= 1'b0;
    end
  end

  clock_gate u_arrival_high_gate (
    .clk         (clk_core),
    .enable      ((sample_arrived & arrival_stale) | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (arrival_high_clk)
  );

  always_ff @(posedge arrival_high_clk) begin
    if (!rst_n) begin
      arrival[31:4] <= '0;
    end else begin
      arrival[31:4] <= cycles[31:4];
    end
  end

  // Select the read value from the registered access
  assign status = {26'd0, ctrl_active[1:0], saturated, bank, busy, pending};
  assign read_counter = access_addr == 7'h12 || access_addr == 7'h13;

  always_comb begin
    read_value = '0;
    if (access_addr[6:4] == 3'd0) begin
      read_value = {1'b0, kernel_shadow[access_addr[3:0]]};
    end else if (access_addr == 7'h10) begin
      read_value = {29'd0, ctrl_shadow};
    end else if (access_addr == 7'h11) begin
      read_value = status;
    end else if (access_addr == 7'h12) begin
      read_value = samples;
    end else if (access_addr == 7'h13) begin
      read_value = sent;
    end else if (access_addr == 7'h14) begin
      read_value = cycles_snapshot;
    end else if (access_addr == 7'h15) begin
      read_value = arrival;
    end
  end

  // Capture read data and the cycle snapshot on each read
  clock_gate u_read_gate (
    .clk         (clk_core),
    .enable      ((access_valid && !access_write) | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (!rst_n) begin
      cfg_rdata <= '0;
      cycles_snapshot <= '0;
    end else begin
      cfg_rdata <= read_value;
      if (read_counter) begin
        cycles_snapshot <= cycles;
      end
    end
  end

endmodule
