// siena-bcjr top level: six partitions, the spine units, the register file and the test clocks
module bcjr_top (
  input  wire         clk_core,
  input  wire         clk_fabric,
  input  wire         scan_clk,
  input  wire         rst_core_n,
  input  wire         rst_fabric_n,

  input  wire         smp_valid,
  output wire         smp_ready,
  input  wire [127:0] smp_data,
  output wire         llr_valid,
  input  wire         llr_ready,
  output wire [63:0]  llr_data,

  input  wire         ahb_hsel,
  input  wire [11:0]  ahb_haddr,
  input  wire [1:0]   ahb_htrans,
  input  wire         ahb_hwrite,
  input  wire [2:0]   ahb_hsize,
  input  wire [31:0]  ahb_hwdata,
  input  wire         ahb_hready,
  output wire [31:0]  ahb_hrdata,
  output wire         ahb_hreadyout,
  output wire         ahb_hresp,

  input  wire         test_mode,
  input  wire         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [175:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output wire [175:0] scan_out,
  output wire         scan_phase
);

  // Shift clocks
  wire shift_clk_a;
  wire shift_clk_b;
  wire shift_clk_c;

  bcjr_test_clock u_test_clock (
    .scan_clk    (scan_clk),
    .scan_en     (scan_en),
    .shift_clk_a (shift_clk_a),
    .shift_clk_b (shift_clk_b),
    .shift_clk_c (shift_clk_c)
  );

  assign scan_phase = shift_clk_a;

  // Clock roots
  wire       shift_select = test_mode & scan_en;
  wire       clk_core_a;
  wire       clk_core_b;
  wire       clk_core_c;
  wire       clk_regfile;
  wire [5:0] part_clk;

  bcjr_clock_mux u_clock_mux_core_a (
    .func_clk  (clk_core),
    .shift_clk (shift_clk_a),
    .select    (shift_select),
    .clk_out   (clk_core_a)
  );

  bcjr_clock_mux u_clock_mux_core_b (
    .func_clk  (clk_core),
    .shift_clk (shift_clk_b),
    .select    (shift_select),
    .clk_out   (clk_core_b)
  );

  bcjr_clock_mux u_clock_mux_core_c (
    .func_clk  (clk_core),
    .shift_clk (shift_clk_c),
    .select    (shift_select),
    .clk_out   (clk_core_c)
  );

  bcjr_clock_mux u_clock_mux_fabric (
    .func_clk  (clk_fabric),
    .shift_clk (shift_clk_a),
    .select    (shift_select),
    .clk_out   (clk_regfile)
  );

  bcjr_clock_mux u_clock_mux_part0 (
    .func_clk  (clk_core),
    .shift_clk (shift_clk_a),
    .select    (shift_select),
    .clk_out   (part_clk[0])
  );

  bcjr_clock_mux u_clock_mux_part1 (
    .func_clk  (clk_core),
    .shift_clk (shift_clk_b),
    .select    (shift_select),
    .clk_out   (part_clk[1])
  );

  bcjr_clock_mux u_clock_mux_part2 (
    .func_clk  (clk_core),
    .shift_clk (shift_clk_c),
    .select    (shift_select),
    .clk_out   (part_clk[2])
  );

  bcjr_clock_mux u_clock_mux_part3 (
    .func_clk  (clk_core),
    .shift_clk (shift_clk_a),
    .select    (shift_select),
    .clk_out   (part_clk[3])
  );

  bcjr_clock_mux u_clock_mux_part4 (
    .func_clk  (clk_core),
    .shift_clk (shift_clk_b),
    .select    (shift_select),
    .clk_out   (part_clk[4])
  );

  bcjr_clock_mux u_clock_mux_part5 (
    .func_clk  (clk_core),
    .shift_clk (shift_clk_c),
    .select    (shift_select),
    .clk_out   (part_clk[5])
  );

  // Resets
  wire core_rst_n;
  wire fabric_rst_n;

  bcjr_reset_sync u_reset_sync_core (
    .clk       (clk_core_a),
    .rst_pin_n (rst_core_n),
    .test_mode (test_mode),
    .rst_n     (core_rst_n)
  );

  bcjr_reset_sync u_reset_sync_fabric (
    .clk       (clk_regfile),
    .rst_pin_n (rst_fabric_n),
    .test_mode (test_mode),
    .rst_n     (fabric_rst_n)
  );

  reg [5:0] part_rst_n;

  genvar part;
  generate
    for (part = 0; part < 6; part = part + 1) begin : gen_part_reset
      always @(posedge part_clk[part]) begin
        part_rst_n[part] <= core_rst_n;
      end
    end
  endgenerate

  // Port strip input
  wire         configured;
  wire         head_valid;
  wire [127:0] head_data;
  wire         head_take;
  wire         head_second;
  wire         port_in_empty;

  bcjr_port_in u_port_in (
    .clk         (clk_core_b),
    .rst_n       (core_rst_n),
    .configured  (configured),
    .smp_valid   (smp_valid),
    .smp_data    (smp_data),
    .smp_ready   (smp_ready),
    .head_valid  (head_valid),
    .head_data   (head_data),
    .head_take   (head_take),
    .head_second (head_second),
    .empty       (port_in_empty)
  );

  // Distributor
  wire         config_hold;
  wire         next_gen;
  wire         first_waiting;
  wire [127:0] spine_data;
  wire [5:0]   spine_valid;
  wire [5:0]   spine_warm;
  wire [5:0]   spine_flush;
  wire [5:0]   in_credit;
  wire         window_started;
  wire         frame_started;
  wire         window_dealt;
  wire         window_gen;
  wire         window_last;
  wire [1:0]   pass;
  wire         error_toggle;
  wire         distributor_empty;

  bcjr_distributor u_distributor (
    .clk            (clk_core_b),
    .rst_n          (core_rst_n),
    .head_valid     (head_valid),
    .head_data      (head_data),
    .head_take      (head_take),
    .head_second    (head_second),
    .config_hold    (config_hold),
    .next_gen       (next_gen),
    .first_waiting  (first_waiting),
    .spine_data     (spine_data),
    .spine_valid    (spine_valid),
    .spine_warm     (spine_warm),
    .spine_flush    (spine_flush),
    .part_credit    (in_credit),
    .window_started (window_started),
    .frame_started  (frame_started),
    .window_dealt   (window_dealt),
    .window_gen     (window_gen),
    .window_last    (window_last),
    .pass           (pass),
    .error_toggle   (error_toggle),
    .empty          (distributor_empty)
  );

  // Collector and port strip output
  wire [5:0]   out_valid;
  wire [383:0] out_data;
  wire [5:0]   out_credit;
  wire         window_done;
  wire         done_gen;
  wire         llr_full;
  wire         llr_push;
  wire [63:0]  llr_push_data;
  wire         llr_push_last;
  wire         collector_empty;
  wire [7:0]   frames_gray;
  wire         port_out_empty;

  bcjr_collector u_collector (
    .clk           (clk_core_c),
    .rst_n         (core_rst_n),
    .part_valid    (out_valid),
    .part_data     (out_data),
    .part_credit   (out_credit),
    .window_dealt  (window_dealt),
    .window_gen    (window_gen),
    .window_last   (window_last),
    .window_done   (window_done),
    .done_gen      (done_gen),
    .llr_full      (llr_full),
    .llr_push      (llr_push),
    .llr_push_data (llr_push_data),
    .llr_push_last (llr_push_last),
    .empty         (collector_empty)
  );

  bcjr_port_out u_port_out (
    .clk         (clk_core_c),
    .rst_n       (core_rst_n),
    .push        (llr_push),
    .push_data   (llr_push_data),
    .push_last   (llr_push_last),
    .full        (llr_full),
    .llr_valid   (llr_valid),
    .llr_data    (llr_data),
    .llr_ready   (llr_ready),
    .frames_gray (frames_gray),
    .empty       (port_out_empty)
  );

  // Configuration, core side
  wire        request;
  wire        acknowledge;
  wire        need;
  wire [7:0]  held_scale;
  wire [31:0] held_taps;
  wire        cfg_valid;
  wire        cfg_set;
  wire [7:0]  cfg_scale;
  wire [31:0] cfg_taps;
  wire [5:0]  part_idle;
  wire [5:0]  part_error;
  wire        core_idle;
  reg         overflow;
  wire        top_empty = port_in_empty & distributor_empty & collector_empty & port_out_empty;

  bcjr_config u_config (
    .clk            (clk_core_a),
    .rst_n          (core_rst_n),
    .request        (request),
    .acknowledge    (acknowledge),
    .need           (need),
    .held_scale     (held_scale),
    .held_taps      (held_taps),
    .first_waiting  (first_waiting),
    .window_started (window_started),
    .frame_started  (frame_started),
    .window_gen     (window_gen),
    .window_done    (window_done),
    .done_gen       (done_gen),
    .hold           (config_hold),
    .next_gen       (next_gen),
    .configured     (configured),
    .cfg_valid      (cfg_valid),
    .cfg_set        (cfg_set),
    .cfg_scale      (cfg_scale),
    .cfg_taps       (cfg_taps),
    .part_idle      (part_idle),
    .top_empty      (top_empty),
    .idle           (core_idle)
  );

  // Queue overflow flag
  always @(posedge clk_core_a) begin
    if (!core_rst_n) begin
      overflow <= 1'b0;
    end else begin
      overflow <= |part_error;
    end
  end

  // Register file
  bcjr_regfile u_regfile (
    .clk           (clk_regfile),
    .rst_n         (fabric_rst_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .request       (request),
    .acknowledge   (acknowledge),
    .need          (need),
    .held_scale    (held_scale),
    .held_taps     (held_taps),
    .core_reset    (~core_rst_n),
    .core_idle     (core_idle),
    .overflow      (overflow),
    .error_toggle  (error_toggle),
    .pass          (pass),
    .frames_gray   (frames_gray)
  );

  // Partitions
  bcjr_part u_part0 (
    .clk        (part_clk[0]),
    .rst_n      (part_rst_n[0]),
    .in_valid   (spine_valid[0]),
    .in_warm    (spine_warm[0]),
    .in_flush   (spine_flush[0]),
    .in_data    (spine_data),
    .in_credit  (in_credit[0]),
    .out_valid  (out_valid[0]),
    .out_data   (out_data[63:0]),
    .out_credit (out_credit[0]),
    .cfg_valid  (cfg_valid),
    .cfg_set    (cfg_set),
    .cfg_scale  (cfg_scale),
    .cfg_taps   (cfg_taps),
    .stat_idle  (part_idle[0]),
    .stat_error (part_error[0]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[26:0]),
    .scan_out   (scan_out[26:0])
  );

  bcjr_part u_part1 (
    .clk        (part_clk[1]),
    .rst_n      (part_rst_n[1]),
    .in_valid   (spine_valid[1]),
    .in_warm    (spine_warm[1]),
    .in_flush   (spine_flush[1]),
    .in_data    (spine_data),
    .in_credit  (in_credit[1]),
    .out_valid  (out_valid[1]),
    .out_data   (out_data[127:64]),
    .out_credit (out_credit[1]),
    .cfg_valid  (cfg_valid),
    .cfg_set    (cfg_set),
    .cfg_scale  (cfg_scale),
    .cfg_taps   (cfg_taps),
    .stat_idle  (part_idle[1]),
    .stat_error (part_error[1]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[53:27]),
    .scan_out   (scan_out[53:27])
  );

  bcjr_part u_part2 (
    .clk        (part_clk[2]),
    .rst_n      (part_rst_n[2]),
    .in_valid   (spine_valid[2]),
    .in_warm    (spine_warm[2]),
    .in_flush   (spine_flush[2]),
    .in_data    (spine_data),
    .in_credit  (in_credit[2]),
    .out_valid  (out_valid[2]),
    .out_data   (out_data[191:128]),
    .out_credit (out_credit[2]),
    .cfg_valid  (cfg_valid),
    .cfg_set    (cfg_set),
    .cfg_scale  (cfg_scale),
    .cfg_taps   (cfg_taps),
    .stat_idle  (part_idle[2]),
    .stat_error (part_error[2]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[80:54]),
    .scan_out   (scan_out[80:54])
  );

  bcjr_part u_part3 (
    .clk        (part_clk[3]),
    .rst_n      (part_rst_n[3]),
    .in_valid   (spine_valid[3]),
    .in_warm    (spine_warm[3]),
    .in_flush   (spine_flush[3]),
    .in_data    (spine_data),
    .in_credit  (in_credit[3]),
    .out_valid  (out_valid[3]),
    .out_data   (out_data[255:192]),
    .out_credit (out_credit[3]),
    .cfg_valid  (cfg_valid),
    .cfg_set    (cfg_set),
    .cfg_scale  (cfg_scale),
    .cfg_taps   (cfg_taps),
    .stat_idle  (part_idle[3]),
    .stat_error (part_error[3]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[107:81]),
    .scan_out   (scan_out[107:81])
  );

  bcjr_part u_part4 (
    .clk        (part_clk[4]),
    .rst_n      (part_rst_n[4]),
    .in_valid   (spine_valid[4]),
    .in_warm    (spine_warm[4]),
    .in_flush   (spine_flush[4]),
    .in_data    (spine_data),
    .in_credit  (in_credit[4]),
    .out_valid  (out_valid[4]),
    .out_data   (out_data[319:256]),
    .out_credit (out_credit[4]),
    .cfg_valid  (cfg_valid),
    .cfg_set    (cfg_set),
    .cfg_scale  (cfg_scale),
    .cfg_taps   (cfg_taps),
    .stat_idle  (part_idle[4]),
    .stat_error (part_error[4]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[134:108]),
    .scan_out   (scan_out[134:108])
  );

  bcjr_part u_part5 (
    .clk        (part_clk[5]),
    .rst_n      (part_rst_n[5]),
    .in_valid   (spine_valid[5]),
    .in_warm    (spine_warm[5]),
    .in_flush   (spine_flush[5]),
    .in_data    (spine_data),
    .in_credit  (in_credit[5]),
    .out_valid  (out_valid[5]),
    .out_data   (out_data[383:320]),
    .out_credit (out_credit[5]),
    .cfg_valid  (cfg_valid),
    .cfg_set    (cfg_set),
    .cfg_scale  (cfg_scale),
    .cfg_taps   (cfg_taps),
    .stat_idle  (part_idle[5]),
    .stat_error (part_error[5]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[161:135]),
    .scan_out   (scan_out[161:135])
  );

  // The top's own chains (scan_in and scan_out bits 175:162) are stitched by
  // the scan step.
  assign scan_out[175:162] = 14'd0;

endmodule
