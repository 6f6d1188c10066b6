// Compressor top level
module fbc_top
  import fbc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         rs_valid,
  output logic         rs_ready,
  input  logic [255:0] rs_data,
  input  logic         rs_last,
  input  logic [15:0]  rs_tile,
  output logic         axi_awvalid,
  input  logic         axi_awready,
  output logic [3:0]   axi_awid,
  output logic [31:0]  axi_awaddr,
  output logic [7:0]   axi_awlen,
  output logic [2:0]   axi_awsize,
  output logic [1:0]   axi_awburst,
  output logic [3:0]   axi_awcache,
  output logic [2:0]   axi_awprot,
  output logic         axi_wvalid,
  input  logic         axi_wready,
  output logic [127:0] axi_wdata,
  output logic [15:0]  axi_wstrb,
  output logic         axi_wlast,
  input  logic         axi_bvalid,
  output logic         axi_bready,
  input  logic [3:0]   axi_bid,
  input  logic [1:0]   axi_bresp,
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,
  output logic         irq,
  input  logic         scan_en,
  input  logic [18:0]  scan_in,
  output logic [18:0]  scan_out
);

  logic                                rst_sync_n;
  logic                                main_reset;
  logic [2:0]                          slot_count;
  logic [3:0]                          out_sync;
  logic                                cfg_enable;
  logic [31:9]                         cfg_base;
  logic [6:0]                          cfg_attr;
  logic [RECIP_BITS*(NUM_STEPS-1)-1:0] cfg_recip;
  logic                                enable_seen;
  logic                                enable_start;
  logic [31:9]                         base;
  logic [RECIP_BITS*(NUM_STEPS-1)-1:0] recip;
  logic                                rs_ready_reg;
  logic [3:0]                          in_valid;
  logic [255:0]                        in_data;
  logic                                in_last;
  logic [15:0]                         in_tile;
  logic [3:0]                          in_free;
  logic                                frame_error;
  logic                                dispatch_active;
  logic [3:0]                          out_credit;
  logic [3:0]                          out_valid;
  logic [3:0][127:0]                   out_data;
  logic [3:0]                          out_last;
  logic [3:0][15:0]                    out_tile;
  logic [3:0]                          engine_busy;
  logic [3:0][3:0]                     engine_scan_out;
  logic                                read_request;
  logic [3:0]                          read_slot;
  logic [3:0]                          read_pair;
  logic [127:0]                        read_data;
  logic                                free_request;
  logic [3:0]                          free_slot;
  logic [15:0]                         staged;
  logic [15:0][4:0]                    staged_pairs;
  logic [15:0][15:0]                   staged_tile;
  logic                                stage_active;
  logic                                awvalid_reg;
  logic                                wvalid_reg;
  logic                                bready_reg;
  logic                                bresp_error;
  logic                                block_done;
  logic                                master_active;
  logic                                main_idle;
  logic                                main_bresp_err;
  logic                                main_frame_err;
  logic                                clear_request;
  logic [3:0]                          clear_mask;
  logic [1:0]                          clear_written;
  logic                                clear_ack;
  logic [15:0]                         count_gray;

  // Synchronize the main reset
  fbc_reset_sync u_reset_sync (
    .clk         (clk),
    .rst_n_async (rst_n),
    .rst_n_sync  (rst_sync_n)
  );

  assign main_reset = ~rst_sync_n;

  // Close the handshake ports during reset
  // The synchronized reset asserts asynchronously, so these ports drop at once
  // instead of at the next edge with their synchronously reset flops.
  assign rs_ready = rst_sync_n & rs_ready_reg;
  assign axi_awvalid = rst_sync_n & awvalid_reg;
  assign axi_wvalid = rst_sync_n & wvalid_reg;
  assign axi_bready = rst_sync_n & bready_reg;

  // Count the common write slots
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      slot_count <= '0;
    end else begin
      slot_count <= slot_count + 3'd1;
    end
  end

  // Drive the engines' phase marks
  // The mark for engine e leaves here at count 2e-1 and is registered again in the
  // engine, so the engine's phase 0 falls on count 2e.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      out_sync <= '0;
    end else begin
      for (int e = 0; e < 4; e++) begin
        out_sync[e] <= (slot_count == 3'(2 * e + 6));
      end
    end
  end

  // Register side
  fbc_ahb_regs u_regs (
    .hclk            (hclk),
    .hresetn         (hresetn),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hrdata      (ahb_hrdata),
    .irq             (irq),
    .main_idle       (main_idle),
    .main_reset      (main_reset),
    .main_bresp_err  (main_bresp_err),
    .main_frame_err  (main_frame_err),
    .main_clear_ack  (clear_ack),
    .main_count_gray (count_gray),
    .cfg_enable      (cfg_enable),
    .cfg_base        (cfg_base),
    .cfg_attr        (cfg_attr),
    .cfg_recip       (cfg_recip),
    .clear_request   (clear_request),
    .clear_mask      (clear_mask),
    .clear_written   (clear_written)
  );

  assign ahb_hreadyout = 1'b1;
  assign ahb_hresp = 1'b0;

  // Configuration copy
  fbc_config_copy u_copy (
    .clk          (clk),
    .rst_n        (rst_sync_n),
    .scan_en      (scan_en),
    .cfg_enable   (cfg_enable),
    .cfg_base     (cfg_base),
    .cfg_attr     (cfg_attr),
    .cfg_recip    (cfg_recip),
    .enable_seen  (enable_seen),
    .enable_start (enable_start),
    .base         (base),
    .awcache      (axi_awcache),
    .awprot       (axi_awprot),
    .recip        (recip)
  );

  // Dispatcher
  fbc_dispatcher u_dispatcher (
    .clk          (clk),
    .rst_n        (rst_sync_n),
    .scan_en      (scan_en),
    .enable_seen  (enable_seen),
    .enable_start (enable_start),
    .rs_valid     (rs_valid),
    .rs_ready_reg (rs_ready_reg),
    .rs_data      (rs_data),
    .rs_last      (rs_last),
    .rs_tile      (rs_tile),
    .in_free      (in_free),
    .in_valid     (in_valid),
    .in_data      (in_data),
    .in_last      (in_last),
    .in_tile      (in_tile),
    .frame_error  (frame_error),
    .active       (dispatch_active)
  );

  // Engines
  fbc_engine u_engine0 (
    .clk        (clk),
    .rst_n      (rst_sync_n),
    .in_valid   (in_valid[0]),
    .in_data    (in_data),
    .in_last    (in_last),
    .in_tile    (in_tile),
    .in_free    (in_free[0]),
    .out_sync   (out_sync[0]),
    .out_credit (out_credit[0]),
    .out_valid  (out_valid[0]),
    .out_data   (out_data[0]),
    .out_last   (out_last[0]),
    .out_tile   (out_tile[0]),
    .cfg_recip  (recip),
    .stat_busy  (engine_busy[0]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[6:3]),
    .scan_out   (engine_scan_out[0])
  );

  fbc_engine u_engine1 (
    .clk        (clk),
    .rst_n      (rst_sync_n),
    .in_valid   (in_valid[1]),
    .in_data    (in_data),
    .in_last    (in_last),
    .in_tile    (in_tile),
    .in_free    (in_free[1]),
    .out_sync   (out_sync[1]),
    .out_credit (out_credit[1]),
    .out_valid  (out_valid[1]),
    .out_data   (out_data[1]),
    .out_last   (out_last[1]),
    .out_tile   (out_tile[1]),
    .cfg_recip  (recip),
    .stat_busy  (engine_busy[1]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[10:7]),
    .scan_out   (engine_scan_out[1])
  );

  fbc_engine u_engine2 (
    .clk        (clk),
    .rst_n      (rst_sync_n),
    .in_valid   (in_valid[2]),
    .in_data    (in_data),
    .in_last    (in_last),
    .in_tile    (in_tile),
    .in_free    (in_free[2]),
    .out_sync   (out_sync[2]),
    .out_credit (out_credit[2]),
    .out_valid  (out_valid[2]),
    .out_data   (out_data[2]),
    .out_last   (out_last[2]),
    .out_tile   (out_tile[2]),
    .cfg_recip  (recip),
    .stat_busy  (engine_busy[2]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[14:11]),
    .scan_out   (engine_scan_out[2])
  );

  fbc_engine u_engine3 (
    .clk        (clk),
    .rst_n      (rst_sync_n),
    .in_valid   (in_valid[3]),
    .in_data    (in_data),
    .in_last    (in_last),
    .in_tile    (in_tile),
    .in_free    (in_free[3]),
    .out_sync   (out_sync[3]),
    .out_credit (out_credit[3]),
    .out_valid  (out_valid[3]),
    .out_data   (out_data[3]),
    .out_last   (out_last[3]),
    .out_tile   (out_tile[3]),
    .cfg_recip  (recip),
    .stat_busy  (engine_busy[3]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[18:15]),
    .scan_out   (engine_scan_out[3])
  );
  // Staging writer
  fbc_stage_writer u_writer (
    .clk          (clk),
    .rst_n        (rst_sync_n),
    .scan_en      (scan_en),
    .slot_count   (slot_count),
    .out_valid    (out_valid),
    .out_data     (out_data),
    .out_last     (out_last),
    .out_tile     (out_tile),
    .out_credit   (out_credit),
    .read_request (read_request),
    .read_slot    (read_slot),
    .read_pair    (read_pair),
    .read_data    (read_data),
    .free_request (free_request),
    .free_slot    (free_slot),
    .staged       (staged),
    .staged_pairs (staged_pairs),
    .staged_tile  (staged_tile),
    .active       (stage_active)
  );

  // Write master
  fbc_axi_master u_master (
    .clk          (clk),
    .rst_n        (rst_sync_n),
    .scan_en      (scan_en),
    .slot_count   (slot_count),
    .base         (base),
    .staged       (staged),
    .staged_pairs (staged_pairs),
    .staged_tile  (staged_tile),
    .read_request (read_request),
    .read_slot    (read_slot),
    .read_pair    (read_pair),
    .read_data    (read_data),
    .free_request (free_request),
    .free_slot    (free_slot),
    .awvalid_reg  (awvalid_reg),
    .awready      (axi_awready),
    .awaddr       (axi_awaddr),
    .wvalid_reg   (wvalid_reg),
    .wready       (axi_wready),
    .wdata        (axi_wdata),
    .wlast        (axi_wlast),
    .bvalid       (axi_bvalid),
    .bready_reg   (bready_reg),
    .bresp        (axi_bresp),
    .bresp_error  (bresp_error),
    .block_done   (block_done),
    .active       (master_active)
  );

  assign axi_awid = 4'd0;
  assign axi_awlen = 8'd31;
  assign axi_awsize = 3'd4;
  assign axi_awburst = 2'd1;
  assign axi_wstrb = 16'hffff;

  // Main-domain status
  fbc_status_cross u_status (
    .clk           (clk),
    .rst_n         (rst_sync_n),
    .busy          (enable_seen | dispatch_active | stage_active | master_active),
    .engine_busy   (engine_busy),
    .bresp_error   (bresp_error),
    .frame_error   (frame_error),
    .block_done    (block_done),
    .clear_request (clear_request),
    .clear_mask    (clear_mask),
    .clear_written (clear_written),
    .idle          (main_idle),
    .bresp_err     (main_bresp_err),
    .frame_err     (main_frame_err),
    .clear_ack     (clear_ack),
    .count_gray    (count_gray)
  );

  // Leave scan outputs to chain stitching
  // Scan outputs
  // Chains 0 and 1 (clk) and 2 (hclk) are the top's own and are stitched after
  // placement; chains 3 to 18 are the engines' four chains each.
  assign scan_out[2:0] = 3'd0;
  assign scan_out[18:3] = engine_scan_out;

endmodule
