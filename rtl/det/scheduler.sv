// Pending list of the job FIFO: AIS jobs to engine contexts, IQ records to the IQ exporter.
module scheduler (
  input  logic        clk,
  input  logic        rst,

  input  logic        job_valid,
  input  logic [63:0] job_data,
  output logic        job_ready,

  output logic        iq_valid,
  output logic [63:0] iq_data,
  input  logic        iq_ready,

  input  logic [23:0] ring_frame,
  input  logic        ring_ok,

  input  logic [4:0]  busy0,            // busy contexts of each engine, 0 to 16
  input  logic [4:0]  busy1,
  output logic        assign_valid,     // one cycle, to engine assign_engine
  output logic        assign_engine,
  output logic [63:0] assign_job,
  output logic [23:0] assign_start,

  output logic        notice_valid,     // end notice of a dropped job, held until taken
  output logic [35:0] notice_data,
  input  logic        notice_taken,

  output logic [31:0] dropped_jobs,
  output logic [31:0] jobs
);

  localparam int DEPTH = 32;
  localparam logic [1:0] KIND_AIS = 2'd1;

  // READ SIDE OF THE JOB FIFO
  // AIS jobs wait in a list of 32, and one that finds the list full is dropped
  // and counted. IQ jobs and end records pass to their own queue, so they never
  // wait for a context, and a record of kind 0 is dropped. A dropped job gives
  // an end notice, so a drop waits while the notice register is taken.
  logic       take;
  logic       take_ais, take_iq, keep_ais, full_drop;
  logic [5:0] ais_count, iq_count;
  logic       notice_free, head_drop;

  assign take_ais  = job_data[55:54] == KIND_AIS;
  assign job_ready = take_ais ? (ais_count < 6'(DEPTH) || notice_free) : iq_count < 6'(DEPTH);
  assign take      = job_valid && job_ready;
  assign keep_ais  = job_valid && take_ais && ais_count < 6'(DEPTH);
  assign full_drop = job_valid && take_ais && ais_count == 6'(DEPTH) && notice_free;
  assign take_iq   = take && !take_ais && job_data[55:54] != 2'd0;

  // The start is the frame at or before ring_frame - 1 with the job's low 16 bits.
  logic [23:0] newest;
  logic [15:0] behind;
  logic [23:0] start_of_job;

  always_ff @(posedge clk or posedge rst)
    if (rst) newest <= 24'hFFFFFF;
    else     newest <= ring_frame - 24'd1;

  assign behind       = newest[15:0] - job_data[51:36];
  assign start_of_job = newest - {8'd0, behind};

  // AIS LIST
  (* ram_style = "distributed" *) logic [87:0] ais_mem [DEPTH];
  logic [4:0] ais_write, ais_read;

  always_ff @(posedge clk)
    if (keep_ais) ais_mem[ais_write] <= {start_of_job, job_data};

  // IQ LIST
  (* ram_style = "distributed" *) logic [63:0] iq_mem [DEPTH];
  logic [4:0] iq_write, iq_read;

  always_ff @(posedge clk)
    if (take_iq) iq_mem[iq_write] <= job_data;

  assign iq_valid = iq_count != 6'd0;
  assign iq_data  = iq_mem[iq_read];

  logic pop_ais, pop_iq;

  // HEAD OF THE AIS LIST
  // A job whose start is 850 or more frames old is dropped, because its four
  // acquisition passes take 126 frame periods at four times real time. The
  // head is judged a cycle after it comes up, so a decision waits for
  // head_fresh after every pop.
  logic [87:0] head;
  logic [23:0] head_start;
  logic        head_readable, head_fresh;

  assign head       = ais_mem[ais_read];
  assign head_start = head[87:64];

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      head_readable <= 1'b0;
      head_fresh    <= 1'b0;
    end else begin
      head_readable <= ring_ok && (24'(newest - head_start) < 24'd850);
      head_fresh    <= !pop_ais && ais_count != 6'd0;
    end

  // ENGINE CHOICE
  // Fewer busy contexts wins, engine 0 on a tie. The busy counts take a cycle
  // to show an assignment, so a second one waits out a short hold.
  logic       pick_one;
  logic       room;
  logic [1:0] hold_off;
  logic       head_assign;

  assign pick_one    = busy1 < busy0;
  assign room        = pick_one ? (busy1 < 5'd16) : (busy0 < 5'd16);
  assign head_drop   = head_fresh && (ais_count != 6'd0) && !(head_readable && ring_ok) && !notice_valid;
  assign head_assign = head_fresh && (ais_count != 6'd0) && head_readable && ring_ok && room &&
                       (hold_off == 2'd0);

  assign pop_ais = head_drop || head_assign;
  assign pop_iq  = iq_valid && iq_ready;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      ais_write     <= '0;
      ais_read      <= '0;
      ais_count     <= '0;
      iq_write      <= '0;
      iq_read       <= '0;
      iq_count      <= '0;
      hold_off      <= '0;
      assign_valid  <= 1'b0;
      assign_engine <= 1'b0;
      assign_job    <= '0;
      assign_start  <= '0;
      dropped_jobs  <= '0;
      jobs          <= '0;
    end else begin
      if (keep_ais) ais_write <= ais_write + 5'd1;
      if (take_iq) iq_write <= iq_write + 5'd1;
      if (pop_ais) ais_read <= ais_read + 5'd1;
      if (pop_iq) iq_read <= iq_read + 5'd1;

      // the counts step after the late pop, not through it
      if (keep_ais && !pop_ais)      ais_count <= ais_count + 6'd1;
      else if (!keep_ais && pop_ais) ais_count <= ais_count - 6'd1;
      if (take_iq && !pop_iq)        iq_count <= iq_count + 6'd1;
      else if (!take_iq && pop_iq)   iq_count <= iq_count - 6'd1;

      assign_valid <= head_assign;
      if (head_assign) begin
        assign_engine <= pick_one;
        assign_job    <= head[63:0];
        assign_start  <= head_start;
        jobs          <= jobs + 32'd1;
      end
      hold_off <= head_assign ? 2'd3 : (hold_off == 2'd0 ? 2'd0 : hold_off - 2'd1);

      dropped_jobs <= dropped_jobs + 32'({head_drop && full_drop, head_drop != full_drop});
    end

  // END NOTICES OF DROPPED JOBS
  // {head, start, start}, the head's drop first when both come in one cycle
  assign notice_free = !notice_valid && !head_drop;

  always_ff @(posedge clk or posedge rst)
    if (rst)                           notice_valid <= 1'b0;
    else if (head_drop || full_drop)   notice_valid <= 1'b1;
    else if (notice_taken)             notice_valid <= 1'b0;

  always_ff @(posedge clk)
    if (head_drop)      notice_data <= {head[59:56], head[51:36], head[51:36]};
    else if (full_drop) notice_data <= {job_data[59:56], job_data[51:36], job_data[51:36]};

  // SIMULATION CHECKS
`ifndef SYNTHESIS
  always @(posedge clk)
    if (!rst && (head_drop || full_drop) && notice_valid && !notice_taken)
      $error("scheduler: end notice of a dropped job lost, the last one still waits");
`endif

endmodule
