// Craton-GMP: 100GBASE-R client to ODU4 GMP mapper
module craton_gmp
  import craton_pkg::*;
(
  // Clocks
  input  logic           clk_core,
  input  logic           clk_cfg,
  input  logic           scan_clk,

  // Resets and divider phase
  input  logic           rst_n,
  input  logic           rst_cfg_n,
  input  logic           div_sync,
  output logic           div_phase,

  // Client (clk_q)
  input  logic [159:0]   cl_data0,
  input  logic [159:0]   cl_data1,
  input  logic [159:0]   cl_data2,
  input  logic [159:0]   cl_data3,
  input  logic [3:0]     cl_valid,

  // Line (clk_core)
  input  logic           ln_req,
  input  logic           ln_sof,
  output logic [127:0]   ln_data,
  output logic           ln_valid,
  output logic           ln_ready,

  // Register port (clk_cfg)
  input  logic           cfg_req,
  input  logic           cfg_we,
  input  logic [15:0]    cfg_addr,
  input  logic [31:0]    cfg_wdata,
  output logic           cfg_ack,
  output logic [31:0]    cfg_rdata,

  // Test
  input  logic           test_mode,
  input  logic           scan_en,
  input  logic [15:0]    scan_in,
  output logic [15:0]    scan_out
);

  // Clocks and resets
  logic core_clk;
  logic half_clk;
  logic quarter_clk;
  logic cfg_clk;
  logic rst_line;
  logic rst_core;
  logic rst_half;
  logic rst_quarter;
  logic rst_cfg;
  logic rst_cfg_quarter;
  logic quarter_last_core;
  logic quarter_last_half;
  logic div_slip_pending;

  clock_reset u_clock_reset (
    .clk_core          (clk_core),
    .clk_cfg           (clk_cfg),
    .scan_clk          (scan_clk),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .rst_n             (rst_n),
    .rst_cfg_n         (rst_cfg_n),
    .div_sync          (div_sync),
    .core_clk          (core_clk),
    .half_clk          (half_clk),
    .quarter_clk       (quarter_clk),
    .cfg_clk           (cfg_clk),
    .rst_line          (rst_line),
    .rst_core          (rst_core),
    .rst_half          (rst_half),
    .rst_quarter       (rst_quarter),
    .rst_cfg           (rst_cfg),
    .rst_cfg_quarter   (rst_cfg_quarter),
    .quarter_last_core (quarter_last_core),
    .quarter_last_half (quarter_last_half),
    .div_phase         (div_phase),
    .div_slip_pending  (div_slip_pending)
  );

  // Configuration from the register file
  logic [13:0] am_spacing;
  logic [9:0]  cm_base;
  logic [9:0]  cm_min;
  logic [9:0]  cm_max;
  logic [2:0]  loop_shift;
  logic [7:0]  fill_window;
  logic        force_replacement;
  logic        clear_counters;

  // Ingress: four CAUI lanes into twenty PCS lanes
  logic [CAUI_LANES-1:0][CAUI_WIDTH-1:0] caui_data;
  logic [PCS_LANES-1:0][PCS_WIDTH-1:0] pcs_word;
  logic [PCS_LANES-1:0] pcs_valid;

  assign caui_data[0] = cl_data0;
  assign caui_data[1] = cl_data1;
  assign caui_data[2] = cl_data2;
  assign caui_data[3] = cl_data3;

  for (genvar caui = 0; caui < CAUI_LANES; caui++) begin : g_caui
    caui_rx u_caui_rx (
      .clk       (quarter_clk),
      .rst       (rst_quarter),
      .scan_en   (scan_en),
      .lane_data (caui_data[caui]),
      .lane_valid(cl_valid[caui]),
      .pcs_word  (pcs_word[5*caui +: 5]),
      .pcs_valid (pcs_valid[5*caui +: 5])
    );
  end

  // Block lock and marker lock per physical PCS lane
  logic [PCS_LANES-1:0][BLOCK_WIDTH-1:0] gear_block;
  logic [PCS_LANES-1:0] gear_valid;
  logic [PCS_LANES-1:0] block_lock;
  logic [PCS_LANES-1:0][BLOCK_WIDTH-1:0] lane_block;
  logic [PCS_LANES-1:0] lane_valid;
  logic [PCS_LANES-1:0] lane_marker;
  logic [PCS_LANES-1:0][4:0] lane_id;
  logic [PCS_LANES-1:0] marker_lock;
  logic [PCS_LANES-1:0][15:0] bip_errors;

  for (genvar lane = 0; lane < PCS_LANES; lane++) begin : g_lane
    pcs_gearbox u_gearbox (
      .clk        (quarter_clk),
      .rst        (rst_quarter),
      .scan_en    (scan_en),
      .word       (pcs_word[lane]),
      .word_valid (pcs_valid[lane]),
      .block      (gear_block[lane]),
      .block_valid(gear_valid[lane]),
      .block_lock (block_lock[lane])
    );

    am_lock u_am_lock (
      .clk           (quarter_clk),
      .rst           (rst_quarter),
      .scan_en       (scan_en),
      .am_spacing    (am_spacing),
      .clear_counters(clear_counters),
      .block_in      (gear_block[lane]),
      .block_in_valid(gear_valid[lane]),
      .block_lock    (block_lock[lane]),
      .block_out     (lane_block[lane]),
      .block_valid   (lane_valid[lane]),
      .block_marker  (lane_marker[lane]),
      .lane_id       (lane_id[lane]),
      .marker_lock   (marker_lock[lane]),
      .bip_errors    (bip_errors[lane])
    );
  end

  // Reorder and deskew
  logic [ADAPT_BLOCKS-1:0][BLOCK_WIDTH-1:0] deskew_block;
  logic                   deskew_valid;
  logic                   pipe_stall;
  logic                   lanes_ok;
  logic                   lane_map_valid;
  logic                   deskew_aligned;
  logic                   deskew_fault_pending;

  deskew u_deskew (
    .half_clk            (half_clk),
    .rst                 (rst_half),
    .scan_en             (scan_en),
    .am_spacing          (am_spacing),
    .lane_block          (lane_block),
    .lane_valid          (lane_valid),
    .lane_marker         (lane_marker),
    .lane_id             (lane_id),
    .marker_lock         (marker_lock),
    .block_lock          (block_lock),
    .quarter_last_half   (quarter_last_half),
    .stall               (pipe_stall),
    .out_block           (deskew_block),
    .out_valid           (deskew_valid),
    .lanes_ok            (lanes_ok),
    .lane_map_valid      (lane_map_valid),
    .aligned             (deskew_aligned),
    .fault_pending       (deskew_fault_pending)
  );

  // Adaptation
  logic [ADAPT_BLOCKS-1:0][BLOCK_WIDTH-1:0] plain_block;
  logic                   plain_valid;
  logic [ADAPT_BLOCKS:0][BLOCK_WIDTH-1:0] filtered_block;
  logic [2:0]             filtered_count;
  logic [ADAPT_BLOCKS:0][BLOCK_WIDTH-1:0] scrambled_block;
  logic [2:0]             scrambled_count;
  logic [1:0][GMP_WIDTH-1:0] fifo_write_word;
  logic [1:0]             fifo_write_count;
  logic [8:0]             fifo_fill;
  logic                   delete_request;
  logic                   insert_request;
  logic                   underrun_event;
  logic                   replacing;
  logic                   overflow_pending;
  logic [15:0]            idles_deleted;
  logic [15:0]            idles_inserted;

  descrambler u_descrambler (
    .clk        (half_clk),
    .rst        (rst_half),
    .scan_en    (scan_en),
    .stall      (pipe_stall),
    .in_block   (deskew_block),
    .in_valid   (deskew_valid),
    .out_block  (plain_block),
    .out_valid  (plain_valid)
  );

  block_filter u_block_filter (
    .clk               (half_clk),
    .rst               (rst_half),
    .scan_en           (scan_en),
    .stall             (pipe_stall),
    .in_block          (plain_block),
    .in_valid          (plain_valid),
    .lanes_ok          (lanes_ok),
    .force_replacement (force_replacement),
    .fifo_fill         (fifo_fill),
    .delete_request    (delete_request),
    .insert_request    (insert_request),
    .underrun_event    (underrun_event),
    .clear_counters    (clear_counters),
    .quarter_last_half (quarter_last_half),
    .out_block         (filtered_block),
    .out_count         (filtered_count),
    .replacing         (replacing),
    .overflow_pending  (overflow_pending),
    .idles_deleted     (idles_deleted),
    .idles_inserted    (idles_inserted)
  );

  scrambler u_scrambler (
    .clk       (half_clk),
    .rst       (rst_half),
    .scan_en   (scan_en),
    .stall     (pipe_stall),
    .in_block  (filtered_block),
    .in_count  (filtered_count),
    .out_block (scrambled_block),
    .out_count (scrambled_count)
  );

  gmp_packer u_packer (
    .clk         (half_clk),
    .rst         (rst_half),
    .scan_en     (scan_en),
    .in_block    (scrambled_block),
    .in_count    (scrambled_count),
    .stall       (pipe_stall),
    .write_word  (fifo_write_word),
    .write_count (fifo_write_count)
  );

  // FIFO between adaptation and the mapper
  logic                 fifo_read;
  logic [GMP_WIDTH-1:0] fifo_read_word;
  logic                 fifo_read_valid;
  logic                 fifo_empty;

  gmp_fifo u_fifo (
    .half_clk    (half_clk),
    .core_clk    (core_clk),
    .rst_half    (rst_half),
    .rst_core    (rst_core),
    .scan_en     (scan_en),
    .write_word  (fifo_write_word),
    .write_count (fifo_write_count),
    .read        (fifo_read),
    .read_word   (fifo_read_word),
    .read_valid  (fifo_read_valid),
    .empty       (fifo_empty),
    .fill        (fifo_fill)
  );

  // Mapper and rate loop
  logic       frame_sample;
  logic [9:0] cm_announce;
  logic [9:0] cm_current;
  logic [8:0] fill_sample;
  logic       sof_slip_pending;
  logic       underrun_pending;

  gmp_mapper u_mapper (
    .clk               (core_clk),
    .rst_line          (rst_line),
    .rst               (rst_core),
    .scan_en           (scan_en),
    .ln_req            (ln_req),
    .ln_sof            (ln_sof),
    .ln_data           (ln_data),
    .ln_valid          (ln_valid),
    .ln_ready          (ln_ready),
    .fifo_read         (fifo_read),
    .fifo_read_word    (fifo_read_word),
    .fifo_read_valid   (fifo_read_valid),
    .fifo_empty        (fifo_empty),
    .cm_announce       (cm_announce),
    .cm_current        (cm_current),
    .frame_sample      (frame_sample),
    .underrun_event    (underrun_event),
    .quarter_last_core (quarter_last_core),
    .sof_slip_pending  (sof_slip_pending),
    .underrun_pending  (underrun_pending)
  );

  rate_loop u_rate_loop (
    .clk            (core_clk),
    .rst            (rst_core),
    .scan_en        (scan_en),
    .frame_sample   (frame_sample),
    .fifo_fill      (fifo_fill),
    .cm_base        (cm_base),
    .cm_min         (cm_min),
    .cm_max         (cm_max),
    .loop_shift     (loop_shift),
    .fill_window    (fill_window),
    .cm_announce    (cm_announce),
    .fill_sample    (fill_sample),
    .delete_request (delete_request),
    .insert_request (insert_request)
  );

  // Register port
  logic        csr_request;
  logic        csr_write;
  logic [15:0] csr_addr;
  logic [31:0] csr_wdata;
  logic        csr_done;
  logic [31:0] csr_rdata;

  cfg_bridge u_cfg_bridge (
    .cfg_clk         (cfg_clk),
    .quarter_clk     (quarter_clk),
    .rst_cfg         (rst_cfg),
    .rst_quarter     (rst_quarter),
    .rst_cfg_quarter (rst_cfg_quarter),
    .scan_en         (scan_en),
    .cfg_req         (cfg_req),
    .cfg_we          (cfg_we),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_ack         (cfg_ack),
    .cfg_rdata       (cfg_rdata),
    .csr_request     (csr_request),
    .csr_write       (csr_write),
    .csr_addr        (csr_addr),
    .csr_wdata       (csr_wdata),
    .csr_done        (csr_done),
    .csr_rdata       (csr_rdata)
  );

  csr u_csr (
    .clk                  (quarter_clk),
    .rst                  (rst_quarter),
    .scan_en              (scan_en),
    .request              (csr_request),
    .write                (csr_write),
    .addr                 (csr_addr),
    .wdata                (csr_wdata),
    .done                 (csr_done),
    .rdata                (csr_rdata),
    .am_spacing           (am_spacing),
    .cm_base              (cm_base),
    .cm_min               (cm_min),
    .cm_max               (cm_max),
    .loop_shift           (loop_shift),
    .fill_window          (fill_window),
    .force_replacement    (force_replacement),
    .clear_counters       (clear_counters),
    .block_lock           (block_lock),
    .marker_lock          (marker_lock),
    .lane_id              (lane_id),
    .bip_errors           (bip_errors),
    .lane_map_valid       (lane_map_valid),
    .deskew_aligned       (deskew_aligned),
    .lanes_ok             (lanes_ok),
    .replacing            (replacing),
    .line_ready           (ln_ready),
    .cm_announce          (cm_announce),
    .cm_current           (cm_current),
    .fill_sample          (fill_sample),
    .idles_deleted        (idles_deleted),
    .idles_inserted       (idles_inserted),
    .div_slip_pending     (div_slip_pending),
    .sof_slip_pending     (sof_slip_pending),
    .underrun_pending     (underrun_pending),
    .overflow_pending     (overflow_pending),
    .deskew_fault_pending (deskew_fault_pending)
  );

  // Chains are stitched after placement
  assign scan_out = '0;

endmodule
