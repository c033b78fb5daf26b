// Detector domain: scheduler and engines, IQ exporter, export queue and detector registers.
module det_top #(
  parameter GAIN_FILE = "rtl/gen/engine_gain.hex"
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        link_rst,          // reset bridge output, for the export queue

  // JOB FIFO READ SIDE
  input  logic        job_valid,
  input  logic [63:0] job_data,
  output logic        job_ready,

  // END NOTICES
  output logic        notice_valid,
  output logic [35:0] notice_data,       // {head, start, X}

  // RINGS
  output logic [13:0] rd_addr_a,
  output logic [13:0] rd_addr_b,
  input  logic [35:0] rd_data_a,
  input  logic [35:0] rd_data_b,
  input  logic [23:0] ring_frame,
  input  logic        ring_ok,

  // PULSE RECORDS
  input  logic [64:0] pulse_new,
  input  logic [64:0] pulse_old,
  input  logic        pulse_old_valid,

  // REGISTER BRIDGE
  input  logic        bus_req,
  input  logic [15:0] bus_addr,
  input  logic        bus_write,
  input  logic [31:0] bus_wdata,
  output logic        bus_ack,
  output logic [31:0] bus_rdata,
  output logic        bus_err,

  // EXPORT STREAM
  input  logic        eth_tx_clk,
  input  logic        eth_tx_rst,
  output logic        export_valid,
  input  logic        export_ready,
  output logic [31:0] export_data,
  output logic        export_last
);

  // REGISTERS
  logic [13:0] map [16];
  logic [8:0]  map_bins [16];
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0] energy_threshold;             // used by the dsp copy only
  logic [7:0]  correlation_threshold;
  /* verilator lint_on UNUSEDSIGNAL */

  logic [31:0] dec_dropped, dec_jobs, dec_good, dec_failed, dec_cut, dec_no_flag;
  logic [4:0]  busy0, busy1;
  logic [31:0] iq_dropped, iq_cut, iq_jobs;

  always_comb
    for (int e = 0; e < 16; e++) map_bins[e] = map[e][8:0];

  det_regs regs (
    .clk                   (clk),
    .rst                   (rst),
    .bus_req               (bus_req),
    .bus_addr              (bus_addr),
    .bus_write             (bus_write),
    .bus_wdata             (bus_wdata),
    .bus_ack               (bus_ack),
    .bus_rdata             (bus_rdata),
    .bus_err               (bus_err),
    .map                   (map),
    .energy_threshold      (energy_threshold),
    .correlation_threshold (correlation_threshold),
    .dropped_jobs          (dec_dropped),
    .iq_dropped_jobs       (iq_dropped),
    .jobs                  (dec_jobs),
    .frames_good           (dec_good),
    .frames_failed         (dec_failed),
    .cut_jobs              (dec_cut),
    .iq_cut_jobs           (iq_cut),
    .no_flag               (dec_no_flag),
    .busy0                 (busy0),
    .busy1                 (busy1),
    .iq_jobs               (iq_jobs)
  );

  // DECODER
  logic        iq_valid, iq_ready;
  logic [63:0] iq_data;
  logic        dec_rd_req, dec_rd_gnt;
  logic [13:0] dec_rd_addr;
  logic [35:0] dec_rd_data_a, dec_rd_data_b;
  logic        dec_pkt_req, dec_pkt_gnt, dec_pkt_valid, dec_pkt_last;
  logic [15:0] dec_pkt_words;
  logic [31:0] dec_pkt_data;

  det_decode #(.GAIN_FILE(GAIN_FILE)) decode (
    .clk                (clk),
    .rst                (rst),
    .job_valid          (job_valid),
    .job_data           (job_data),
    .job_ready          (job_ready),
    .iq_valid           (iq_valid),
    .iq_data            (iq_data),
    .iq_ready           (iq_ready),
    .ring_frame         (ring_frame),
    .ring_ok            (ring_ok),
    .rd_req             (dec_rd_req),
    .rd_addr            (dec_rd_addr),
    .rd_gnt             (dec_rd_gnt),
    .rd_data_a          (dec_rd_data_a),
    .rd_data_b          (dec_rd_data_b),
    .pulse_new          (pulse_new),
    .pulse_old          (pulse_old),
    .pulse_old_valid    (pulse_old_valid),
    .map_bins           (map_bins),
    .pkt_req            (dec_pkt_req),
    .pkt_words          (dec_pkt_words),
    .pkt_gnt            (dec_pkt_gnt),
    .pkt_valid          (dec_pkt_valid),
    .pkt_data           (dec_pkt_data),
    .pkt_last           (dec_pkt_last),
    .notice_valid       (notice_valid),
    .notice_data        (notice_data),
    .dropped_jobs       (dec_dropped),
    .jobs               (dec_jobs),
    .frames_good        (dec_good),
    .frames_failed      (dec_failed),
    .cut_jobs           (dec_cut),
    .no_flag            (dec_no_flag),
    .busy0              (busy0),
    .busy1              (busy1),
    .trace_symbol_valid (),
    .trace_context      (),
    .trace_start        (),
    .trace_entry        (),
    .trace_symbol       (),
    .trace_x            (),
    .trace_d            (),
    .trace_z            (),
    .trace_metric       (),
    .trace_decision     (),
    .trace_acq_valid    (),
    .trace_acq_context  (),
    .trace_acq_start    (),
    .trace_acq_entry    (),
    .trace_k            (),
    .trace_sd           (),
    .trace_angle        (),
    .trace_tau          (),
    .trace_w            (),
    .trace_sz           (),
    .trace_s            ()
  );

  // RING READ PORTS
  logic        iq_rd_req, iq_rd_gnt;
  logic [13:0] iq_rd_addr;
  logic [35:0] iq_rd_data_a, iq_rd_data_b;

  ring_arbiter arbiter (
    .clk        (clk),
    .rst        (rst),
    .dec_req    (dec_rd_req),
    .dec_addr   (dec_rd_addr),
    .dec_gnt    (dec_rd_gnt),
    .dec_data_a (dec_rd_data_a),
    .dec_data_b (dec_rd_data_b),
    .iq_req     (iq_rd_req),
    .iq_addr    (iq_rd_addr),
    .iq_gnt     (iq_rd_gnt),
    .iq_data_a  (iq_rd_data_a),
    .iq_data_b  (iq_rd_data_b),
    .rd_addr_a  (rd_addr_a),
    .rd_addr_b  (rd_addr_b),
    .rd_data_a  (rd_data_a),
    .rd_data_b  (rd_data_b)
  );

  // IQ EXPORT
  logic        iq_pkt_req, iq_pkt_gnt, iq_pkt_valid, iq_pkt_last;
  logic [15:0] iq_pkt_words;
  logic [31:0] iq_pkt_data;

  iq_exporter exporter (
    .clk             (clk),
    .rst             (rst),
    .iq_valid        (iq_valid),
    .iq_data         (iq_data),
    .iq_ready        (iq_ready),
    .ring_frame      (ring_frame),
    .ring_ok         (ring_ok),
    .rd_req          (iq_rd_req),
    .rd_addr         (iq_rd_addr),
    .rd_gnt          (iq_rd_gnt),
    .rd_data_a       (iq_rd_data_a),
    .rd_data_b       (iq_rd_data_b),
    .pulse_new       (pulse_new),
    .pulse_old       (pulse_old),
    .pulse_old_valid (pulse_old_valid),
    .map_bins        (map_bins),
    .pkt_req         (iq_pkt_req),
    .pkt_words       (iq_pkt_words),
    .pkt_gnt         (iq_pkt_gnt),
    .pkt_valid       (iq_pkt_valid),
    .pkt_data        (iq_pkt_data),
    .pkt_last        (iq_pkt_last),
    .dropped_jobs    (iq_dropped),
    .cut_jobs        (iq_cut),
    .iq_jobs         (iq_jobs)
  );

  // EXPORT QUEUE
  logic [11:0] queue_space;
  logic        queue_valid;
  logic [35:0] queue_word;

  export_writer writer (
    .clk         (clk),
    .rst         (rst),
    .dec_req     (dec_pkt_req),
    .dec_words   (dec_pkt_words),
    .dec_gnt     (dec_pkt_gnt),
    .dec_valid   (dec_pkt_valid),
    .dec_data    (dec_pkt_data),
    .dec_last    (dec_pkt_last),
    .iq_req      (iq_pkt_req),
    .iq_words    (iq_pkt_words),
    .iq_gnt      (iq_pkt_gnt),
    .iq_valid    (iq_pkt_valid),
    .iq_data     (iq_pkt_data),
    .iq_last     (iq_pkt_last),
    .queue_space (queue_space),
    .queue_valid (queue_valid),
    .queue_word  (queue_word)
  );

  export_queue queue (
    .clk          (clk),
    .link_rst     (link_rst),
    .wr_valid     (queue_valid),
    .wr_word      (queue_word),
    .wr_space     (queue_space),
    .eth_tx_clk   (eth_tx_clk),
    .eth_tx_rst   (eth_tx_rst),
    .export_valid (export_valid),
    .export_ready (export_ready),
    .export_data  (export_data),
    .export_last  (export_last)
  );

endmodule
