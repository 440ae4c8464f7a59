`timescale 1ns/1ps

module aligner_tb;

  // SIZES AND ADDRESSES
  localparam int CAMERA = 0;
  localparam int RENDER = 1;
  localparam int CAMERA_BEATS = 2500;
  localparam int RENDER_BEATS = 1156;
  localparam int MAXIMUM_WORDS = 24000;
  localparam int MAXIMUM_RECORDS = 64;
  localparam int MAXIMUM_TILES = 64;
  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_CONFIG = 12'h004;
  localparam logic [11:0] ADDRESS_CONTROL = 12'h008;
  localparam logic [11:0] ADDRESS_STATUS = 12'h00C;
  localparam logic [11:0] ADDRESS_SITE_COUNT = 12'h010;
  localparam logic [11:0] ADDRESS_WEIGHT0 = 12'h040;
  localparam logic [31:0] IDENTIFIER = 32'h414C4E01;
  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;
  localparam logic [31:0] CAM_FRAMING = 32'h2;
  localparam logic [31:0] REN_FRAMING = 32'h4;
  localparam logic [31:0] TAG_MISMATCH = 32'h8;
  localparam logic [31:0] COMMIT_PENDING = 32'h1;

  localparam int JOB_TILE = 0;
  localparam int JOB_BEAT = 1;
  localparam int JOB_STREAM = 2;

  // CLOCKS
  // Both clocks change in one blocking sequence, so axil_clk flip-flops and clk flip-flops sample the same values.
  real period_ns;
  logic clk = 1'b0;
  logic axil_clk = 1'b0;
  longint cycle = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 7.518;
    forever begin
      #(period_ns / 2.0);
      cycle = cycle + 1;
      clk = 1'b1;
      axil_clk = ~axil_clk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // PORTS
  logic        rst_n = 1'b0;
  logic        axil_rst_n = 1'b0;
  logic [7:0]  stream_data [2];
  logic        stream_valid [2];
  logic        stream_last [2];
  logic [3:0]  stream_user [2];
  logic        s_cam_tready;
  logic        s_ren_tready;
  logic [63:0] m_res_tdata;
  logic        m_res_tvalid;
  logic        m_res_tready = 1'b0;
  logic [4:0]  m_res_tuser;
  logic [11:0] s_axil_awaddr = '0;
  logic        s_axil_awvalid = 1'b0;
  logic        s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0]  s_axil_wstrb = 4'hF;
  logic        s_axil_wvalid = 1'b0;
  logic        s_axil_wready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_bvalid;
  logic        s_axil_bready = 1'b0;
  logic [11:0] s_axil_araddr = '0;
  logic        s_axil_arvalid = 1'b0;
  logic        s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        s_axil_rvalid;
  logic        s_axil_rready = 1'b0;
  logic [7:0]  scan_out;

  initial begin
    for (int s = 0; s < 2; s++) begin
      stream_data[s] = '0;
      stream_valid[s] = 1'b0;
      stream_last[s] = 1'b0;
      stream_user[s] = '0;
    end
  end

  aligner dut (
    .clk            (clk),
    .axil_clk       (axil_clk),
    .rst_n          (rst_n),
    .axil_rst_n     (axil_rst_n),
    .s_cam_tdata    (stream_data[CAMERA]),
    .s_cam_tvalid   (stream_valid[CAMERA]),
    .s_cam_tready   (s_cam_tready),
    .s_cam_tlast    (stream_last[CAMERA]),
    .s_cam_tuser    (stream_user[CAMERA]),
    .s_ren_tdata    (stream_data[RENDER]),
    .s_ren_tvalid   (stream_valid[RENDER]),
    .s_ren_tready   (s_ren_tready),
    .s_ren_tlast    (stream_last[RENDER]),
    .s_ren_tuser    (stream_user[RENDER]),
    .m_res_tdata    (m_res_tdata),
    .m_res_tvalid   (m_res_tvalid),
    .m_res_tready   (m_res_tready),
    .m_res_tuser    (m_res_tuser),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out)
  );

  // RESULTS AND FAILURES
  string test_name;
  int error_count = 0;
  longint watchdog_cycles = 100000;

  task automatic error(input string message);
    error_count++;
    if (error_count <= 30)
      $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  // The simulation stops at the end of the time step, so the caller is held here until then.
  task automatic fatal(input string message);
    error_count++;
    $display("ERROR cycle %0d: %s", cycle, message);
    $display("BENCH FAIL %s: %s", test_name, message);
    $finish;
    forever
      #1;
  endtask

  task automatic finish_run();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors", test_name, error_count);
    end
    $finish;
  endtask

  initial begin
    forever begin
      @(posedge clk);
      if (cycle > watchdog_cycles)
        fatal($sformatf("watchdog after %0d cycles", cycle));
    end
  end

  // RANDOM NUMBERS
  int unsigned random_state = 32'h2545F491;

  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random_next() % (high - low + 1));
  endfunction

  // CASE DATA
  logic [15:0] camera_words [MAXIMUM_WORDS];
  logic [15:0] render_words [MAXIMUM_WORDS];
  logic [71:0] case_records [MAXIMUM_RECORDS];
  logic [11:0] case_weights [MAXIMUM_RECORDS * 9];
  logic [31:0] case_meta [8];
  logic [11:0] illegal_weights [512];
  int camera_word_count;
  int render_word_count;
  int case_record_count;
  int case_table_count;
  int case_matched_sites;
  int camera_tile_first [MAXIMUM_TILES];
  int render_tile_first [MAXIMUM_TILES];
  int camera_tile_count;
  int render_tile_count;

  task automatic load_set(input string name);
    string folder;
    folder = {"tests/cases/", name, "/"};
    for (int i = 0; i < 8; i++)
      case_meta[i] = '1;
    $readmemh({folder, "meta.hex"}, case_meta);
    for (int i = 0; i < 7; i++)
      if (case_meta[i] === '1)
        fatal($sformatf("%smeta.hex has no line %0d", folder, i));
    camera_word_count = int'(case_meta[0]);
    render_word_count = int'(case_meta[1]);
    case_record_count = int'(case_meta[2]);
    case_table_count = int'(case_meta[3]);
    case_matched_sites = int'(case_meta[6]);
    if (camera_word_count > MAXIMUM_WORDS || render_word_count > MAXIMUM_WORDS || case_record_count > MAXIMUM_RECORDS)
      fatal($sformatf("%smeta.hex gives sizes beyond the bench arrays", folder));
    for (int i = 0; i < MAXIMUM_WORDS; i++) begin
      camera_words[i] = '1;
      render_words[i] = '1;
    end
    for (int i = 0; i < MAXIMUM_RECORDS; i++)
      case_records[i] = '1;
    $readmemh({folder, "cam.hex"}, camera_words);
    $readmemh({folder, "ren.hex"}, render_words);
    $readmemh({folder, "expect.hex"}, case_records);
    if (camera_word_count == 0 || camera_words[camera_word_count - 1] === '1 || camera_words[camera_word_count] !== '1)
      fatal($sformatf("%scam.hex does not hold %0d words", folder, camera_word_count));
    if (render_word_count == 0 || render_words[render_word_count - 1] === '1 || render_words[render_word_count] !== '1)
      fatal($sformatf("%sren.hex does not hold %0d words", folder, render_word_count));
    if (case_record_count == 0 || case_records[case_record_count - 1] === '1 ||
        (case_record_count < MAXIMUM_RECORDS && case_records[case_record_count] !== '1))
      fatal($sformatf("%sexpect.hex does not hold %0d records", folder, case_record_count));
    if (case_table_count > 0) begin
      for (int i = 0; i < MAXIMUM_RECORDS * 9; i++)
        case_weights[i] = '1;
      $readmemh({folder, "weights.hex"}, case_weights);
      if (case_weights[case_table_count * 9 - 1] === '1)
        fatal($sformatf("%sweights.hex does not hold %0d tables", folder, case_table_count));
    end
    camera_tile_count = 0;
    for (int i = 0; i < camera_word_count; i++)
      if (!camera_words[i][15] && camera_words[i][9] && camera_tile_count < MAXIMUM_TILES) begin
        camera_tile_first[camera_tile_count] = i;
        camera_tile_count++;
      end
    render_tile_count = 0;
    for (int i = 0; i < render_word_count; i++)
      if (!render_words[i][15] && render_words[i][9] && render_tile_count < MAXIMUM_TILES) begin
        render_tile_first[render_tile_count] = i;
        render_tile_count++;
      end
    $display("set %s: %0d camera and %0d render words, %0d records, %0d tables", name, camera_word_count,
             render_word_count, case_record_count, case_table_count);
  endtask

  function automatic logic [71:0] with_tag(input logic [71:0] record, input int tag);
    logic [71:0] result;
    result = record;
    result[68:66] = tag[2:0];
    return result;
  endfunction

  // Record of a clean site, one table per line or the site by table product of the commit set.
  function automatic logic [71:0] site_record(input int site, input int table_index, input int tag);
    if (case_record_count == camera_tile_count * case_table_count && case_table_count > 1)
      return with_tag(case_records[site * case_table_count + table_index], tag);
    return with_tag(case_records[site], tag);
  endfunction

  function automatic logic [71:0] error_record(input int tag);
    logic [71:0] result;
    result = '0;
    result[65] = 1'b1;
    result[68:66] = tag[2:0];
    return result;
  endfunction

  // WEIGHT RULES
  localparam logic [8:0] DEFAULT_TABLE [9] = '{9'h00E, 9'h19E, 9'h1BE, 9'h0CD, 9'h00D, 9'h0AC, 9'h08B, 9'h009, 9'h000};

  function automatic bit weight_legal(input logic [8:0] encoding);
    int value;
    if (encoding[2:0] > 3'd6 || encoding[6:4] > 3'd6)
      return 1'b0;
    value = encoding[3] ? (1 << encoding[2:0]) : 0;
    if (encoding[7])
      value = encoding[8] ? value - (1 << encoding[6:4]) : value + (1 << encoding[6:4]);
    return value >= 0 && value <= 64;
  endfunction

  function automatic logic [8:0] table_weight(input int table_index, input int entry);
    if (table_index < 0)
      return DEFAULT_TABLE[entry];
    return case_weights[table_index * 9 + entry][8:0];
  endfunction

  // CORE RESET STATE
  bit core_reset_seen = 1'b0;
  bit core_in_reset = 1'b0;
  bit core_first_cycle = 1'b0;
  longint core_release_cycle = 0;


  // STREAM SENDERS
  typedef struct packed {
    logic [3:0]  kind;
    logic [15:0] site;
    logic [7:0]  tag;
    logic [15:0] beats;
    logic [15:0] early_last;
    logic [15:0] word;
    logic [63:0] start_cycle;
  } stream_job_t;

  stream_job_t stream_jobs [2][$];
  bit stream_abort [2] = '{1'b0, 1'b0};
  int stream_gap_mode [2] = '{0, 0};
  longint stream_beats [2] = '{0, 0};
  longint stream_taken_cycle [2] = '{0, 0};
  longint stream_job_first_cycle [2] = '{0, 0};
  int stream_jobs_done [2] = '{0, 0};
  int stream_jobs_queued [2] = '{0, 0};

  function automatic logic stream_ready(input int stream);
    return (stream == CAMERA) ? s_cam_tready : s_ren_tready;
  endfunction

  always @(posedge clk) begin
    for (int s = 0; s < 2; s++)
      if (stream_valid[s] && stream_ready(s)) begin
        stream_beats[s]++;
        stream_taken_cycle[s] = cycle;
      end
  end

  function automatic int stream_gap(input int stream);
    int draw;
    if (stream_gap_mode[stream] == 0)
      return 0;
    draw = random_range(0, 999);
    if (draw < 800)
      return 0;
    if (draw < 970)
      return random_range(1, 3);
    if (draw < 995)
      return random_range(4, 20);
    return random_range(50, 150);
  endfunction

  task automatic stream_stop(input int stream);
    @(negedge clk);
    stream_valid[stream] = 1'b0;
  endtask

  // A beat leaves after its handshake edge, so the next call presents the next beat in the following cycle.
  task automatic send_beat(input int stream, input logic [15:0] word, input int gap);
    for (int i = 0; i < gap && !stream_abort[stream]; i++) begin
      @(negedge clk);
      stream_valid[stream] = 1'b0;
    end
    @(negedge clk);
    if (stream_abort[stream])
      return;
    stream_data[stream] = word[7:0];
    stream_last[stream] = word[8];
    stream_user[stream] = word[12:9];
    stream_valid[stream] = 1'b1;
    forever begin
      @(posedge clk);
      if (stream_abort[stream] || stream_ready(stream))
        break;
    end
  endtask

  function automatic logic [15:0] case_word(input int stream, input int index);
    return (stream == CAMERA) ? camera_words[index] : render_words[index];
  endfunction

  task automatic run_stream_job(input int stream, input stream_job_t job);
    int first;
    int count;
    logic [15:0] word;
    if (job.start_cycle != 0) begin
      if (stream_valid[stream])
        stream_stop(stream);
      while (cycle < longint'(job.start_cycle) - 1 && !stream_abort[stream])
        @(posedge clk);
      if (stream_abort[stream])
        return;
    end
    if (job.kind == JOB_BEAT) begin
      send_beat(stream, job.word, 0);
      stream_job_first_cycle[stream] = cycle;
    end else if (job.kind == JOB_TILE) begin
      first = (stream == CAMERA) ? camera_tile_first[job.site] : render_tile_first[job.site];
      count = int'(job.beats);
      for (int i = 0; i < count; i++) begin
        word = case_word(stream, first + i);
        if (i == 0)
          word[12:10] = job.tag[2:0];
        if (job.early_last != 0 && i == int'(job.early_last))
          word[8] = 1'b1;
        send_beat(stream, word, (i == 0 && job.start_cycle != 0) ? 0 : stream_gap(stream));
        if (i == 0)
          stream_job_first_cycle[stream] = cycle;
        if (stream_abort[stream])
          return;
        if (job.early_last != 0 && i == int'(job.early_last))
          break;
      end
    end else begin
      count = (stream == CAMERA) ? camera_word_count : render_word_count;
      for (int i = 0; i < count; i++) begin
        word = case_word(stream, i);
        if (word[15]) begin
          if (stream_valid[stream])
            stream_stop(stream);
          while (stream_beats[1 - stream] < longint'(word[14:0]) && !stream_abort[stream])
            @(posedge clk);
        end else begin
          send_beat(stream, word, stream_gap(stream));
        end
        if (stream_abort[stream])
          return;
      end
    end
  endtask

  function automatic int stream_jobs_waiting(input int stream);
    return stream_jobs[stream].size();
  endfunction

  task automatic stream_sender(input int stream);
    stream_job_t job;
    forever begin
      if (stream_jobs_waiting(stream) == 0) begin
        if (stream_valid[stream])
          stream_stop(stream);
        else
          @(posedge clk);
        continue;
      end
      job = stream_jobs[stream].pop_front();
      run_stream_job(stream, job);
      stream_jobs_done[stream]++;
      while (stream_abort[stream])
        @(negedge clk);
    end
  endtask

  initial stream_sender(CAMERA);
  initial stream_sender(RENDER);

  task automatic queue_job(input int stream, input stream_job_t job);
    stream_jobs[stream].push_back(job);
    stream_jobs_queued[stream]++;
  endtask

  task automatic queue_tile(input int stream, input int site, input int tag, input int beats = 0,
                            input int early_last = 0, input longint start_cycle = 0);
    stream_job_t job;
    job = '0;
    job.kind = JOB_TILE;
    job.site = site[15:0];
    job.tag = tag[7:0];
    job.beats = (beats != 0) ? beats[15:0] : ((stream == CAMERA) ? CAMERA_BEATS[15:0] : RENDER_BEATS[15:0]);
    job.early_last = early_last[15:0];
    job.start_cycle = start_cycle;
    queue_job(stream, job);
  endtask

  task automatic queue_beat(input int stream, input logic [15:0] word, input longint start_cycle = 0);
    stream_job_t job;
    job = '0;
    job.kind = JOB_BEAT;
    job.word = word;
    job.start_cycle = start_cycle;
    queue_job(stream, job);
  endtask

  task automatic queue_stream(input int stream);
    stream_job_t job;
    job = '0;
    job.kind = JOB_STREAM;
    queue_job(stream, job);
  endtask

  task automatic wait_streams_idle(input longint timeout);
    longint limit;
    limit = cycle + timeout;
    while (stream_jobs_done[CAMERA] < stream_jobs_queued[CAMERA] || stream_jobs_done[RENDER] < stream_jobs_queued[RENDER]) begin
      @(posedge clk);
      if (cycle > limit)
        fatal($sformatf("streams still busy after %0d cycles (camera %0d of %0d jobs, render %0d of %0d)", timeout,
                        stream_jobs_done[CAMERA], stream_jobs_queued[CAMERA], stream_jobs_done[RENDER],
                        stream_jobs_queued[RENDER]));
    end
  endtask

  // Drops every queued and running job, as an upstream does when the core is reset.
  task automatic abort_streams();
    stream_abort[CAMERA] = 1'b1;
    stream_abort[RENDER] = 1'b1;
    for (int s = 0; s < 2; s++) begin
      stream_jobs_queued[s] -= stream_jobs[s].size();
      stream_jobs[s].delete();
    end
    stream_valid[CAMERA] = 1'b0;
    stream_valid[RENDER] = 1'b0;
    @(negedge clk);
    @(negedge clk);
    stream_valid[CAMERA] = 1'b0;
    stream_valid[RENDER] = 1'b0;
    stream_abort[CAMERA] = 1'b0;
    stream_abort[RENDER] = 1'b0;
    stream_jobs_done[CAMERA] = stream_jobs_queued[CAMERA];
    stream_jobs_done[RENDER] = stream_jobs_queued[RENDER];
  endtask

  // RESULT MONITOR
  logic [71:0] expected_first [$];
  logic [71:0] expected_second [$];
  bit expected_either [$];
  longint record_cycle [$];
  int record_choice [$];
  int records_received = 0;
  int expected_total = 0;
  int result_ready_mode = 0;
  bit result_held = 1'b0;
  logic [68:0] result_held_value;

  task automatic expect_record(input logic [71:0] record);
    expected_total++;
    expected_first.push_back(record);
    expected_second.push_back(record);
    expected_either.push_back(1'b0);
  endtask

  task automatic expect_either(input logic [71:0] first, input logic [71:0] second);
    expected_total++;
    expected_first.push_back(first);
    expected_second.push_back(second);
    expected_either.push_back(1'b1);
  endtask

  task automatic forget_expected();
    expected_first.delete();
    expected_second.delete();
    expected_either.delete();
  endtask

  // Core reset checks and the result stream share one process, so both see one reset state at every edge.
  always @(posedge clk) begin
    logic [71:0] record;
    logic [71:0] first;
    logic [71:0] second;
    bit either;
    if (core_in_reset) begin
      if (s_cam_tready)
        error("s_cam_tready high while rst_n is low");
      if (s_ren_tready)
        error("s_ren_tready high while rst_n is low");
      if (m_res_tvalid)
        error("m_res_tvalid high while rst_n is low");
    end
    if (core_first_cycle) begin
      if (!s_cam_tready)
        error("s_cam_tready low in the first cycle after rst_n");
      if (!s_ren_tready)
        error("s_ren_tready low in the first cycle after rst_n");
    end

    record = {3'b000, m_res_tuser, m_res_tdata};
    if (core_reset_seen && !core_in_reset) begin
      if (result_held && (!m_res_tvalid || record[68:0] != result_held_value))
        error($sformatf("record changed while waiting for m_res_tready: %h became %h (valid %b)", result_held_value,
                        record[68:0], m_res_tvalid));
      if (m_res_tvalid && m_res_tready) begin
        record_cycle.push_back(cycle);
        records_received++;
        if (expected_first.size() == 0) begin
          error($sformatf("unexpected record %h", record));
          record_choice.push_back(-1);
        end else begin
          first = expected_first.pop_front();
          second = expected_second.pop_front();
          either = expected_either.pop_front();
          if (record == first) begin
            record_choice.push_back(0);
          end else if (either && record == second) begin
            record_choice.push_back(1);
          end else begin
            record_choice.push_back(-1);
            if (either)
              error($sformatf("record %0d is %h, expected %h or %h", records_received - 1, record, first, second));
            else
              error($sformatf("record %0d is %h, expected %h", records_received - 1, record, first));
          end
        end
      end
    end
    result_held = rst_n && m_res_tvalid && !m_res_tready && core_reset_seen && !core_in_reset;
    result_held_value = record[68:0];

    core_first_cycle = core_in_reset && rst_n;
    if (core_in_reset && rst_n)
      core_release_cycle = cycle;
    if (!rst_n)
      core_reset_seen = 1'b1;
    core_in_reset = !rst_n;
  end

  int ready_run_left = 0;
  bit ready_run_value = 1'b1;

  always @(negedge clk) begin
    if (result_ready_mode == 0) begin
      m_res_tready = 1'b1;
    end else if (result_ready_mode == 1) begin
      if (ready_run_left == 0) begin
        ready_run_value = !ready_run_value;
        if (ready_run_value)
          ready_run_left = random_range(1, 30);
        else if (random_range(0, 19) == 0)
          ready_run_left = random_range(500, 3000);
        else
          ready_run_left = random_range(1, 25);
      end
      ready_run_left--;
      m_res_tready = ready_run_value;
    end
  end

  task automatic wait_records(input int count, input longint timeout);
    longint limit;
    limit = cycle + timeout;
    while (records_received < count) begin
      @(posedge clk);
      if (cycle > limit)
        fatal($sformatf("%0d of %0d records after %0d cycles", records_received, count, timeout));
    end
  endtask

  task automatic wait_result_valid(input longint timeout);
    longint limit;
    limit = cycle + timeout;
    while (!m_res_tvalid) begin
      @(posedge clk);
      if (cycle > limit)
        fatal($sformatf("no record offered after %0d cycles", timeout));
    end
  endtask

  // AXI4-LITE MONITOR
  // A reference of the handshake rules and of every register whose value the bench can know exactly.
  bit axil_reset_seen = 1'b0;
  bit axil_in_reset = 1'b0;
  longint axil_release_cycle = 0;
  bit axil_address_held = 1'b0;
  bit axil_data_held = 1'b0;
  bit axil_response_waiting = 1'b0;
  bit axil_read_held = 1'b0;
  bit axil_read_waiting = 1'b0;
  logic [11:0] axil_held_write_address;
  logic [31:0] axil_held_write_data;
  logic [11:0] axil_held_read_address;
  logic [1:0] axil_expected_bresp;
  logic [31:0] axil_expected_rdata;
  logic [1:0] axil_expected_rresp;
  logic [31:0] axil_rdata_known;
  logic [8:0] staging_model [9];
  logic [8:0] live_model [9];
  longint axil_address_cycle = 0;
  longint axil_data_cycle = 0;
  longint axil_write_cycle = 0;
  longint axil_read_address_cycle = 0;
  longint axil_read_capture_cycle = 0;
  longint commit_cycle = 0;
  int commit_count = 0;
  int products = 0;

  initial begin
    for (int d = 0; d < 9; d++) begin
      staging_model[d] = DEFAULT_TABLE[d];
      live_model[d] = DEFAULT_TABLE[d];
    end
  end

  function automatic int weight_index(input logic [11:0] address);
    logic [11:0] word_address;
    word_address = {address[11:2], 2'b00};
    if (word_address >= ADDRESS_WEIGHT0 && word_address <= ADDRESS_WEIGHT0 + 12'd32)
      return int'((word_address - ADDRESS_WEIGHT0) >> 2);
    return -1;
  endfunction

  // known marks the bits of the read data that the bench predicts, for STATUS and SITE_COUNT only the unused ones.
  task automatic predict_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                              output logic [31:0] known);
    logic [11:0] word_address;
    int index;
    word_address = {address[11:2], 2'b00};
    index = weight_index(address);
    data = '0;
    response = OKAY;
    known = '1;
    if (word_address == ADDRESS_ID)
      data = IDENTIFIER;
    else if (word_address == ADDRESS_CONFIG)
      known = 32'hFFFF_FF00;
    else if (word_address == ADDRESS_CONTROL)
      data = '0;
    else if (word_address == ADDRESS_STATUS)
      known = 32'hFFFF_FFF0;
    else if (word_address == ADDRESS_SITE_COUNT)
      known = 32'hFFFF_0000;
    else if (index >= 0)
      data = {23'd0, staging_model[index]};
    else
      response = SLVERR;
    if (word_address == ADDRESS_CONFIG)
      data = 32'h0000_1100;
  endtask

  task automatic apply_write(input logic [11:0] address, input logic [31:0] data, output logic [1:0] response);
    logic [11:0] word_address;
    int index;
    word_address = {address[11:2], 2'b00};
    index = weight_index(address);
    response = SLVERR;
    if (word_address == ADDRESS_CONTROL) begin
      response = OKAY;
      if (data[0]) begin
        for (int d = 0; d < 9; d++)
          live_model[d] = staging_model[d];
        commit_cycle = cycle;
        commit_count++;
      end
    end else if (word_address == ADDRESS_STATUS) begin
      response = OKAY;
    end else if (index >= 0 && weight_legal(data[8:0])) begin
      response = OKAY;
      staging_model[index] = data[8:0];
    end
  endtask

  always @(posedge axil_clk) begin
    logic expected_awready;
    logic expected_wready;
    logic expected_arready;
    logic [1:0] response;
    if (axil_reset_seen) begin
      expected_awready = !axil_in_reset && !axil_address_held && !axil_response_waiting;
      expected_wready = !axil_in_reset && !axil_data_held && !axil_response_waiting;
      expected_arready = !axil_in_reset && !axil_read_held && !axil_read_waiting;
      if (s_axil_awready !== expected_awready)
        error($sformatf("s_axil_awready is %b, the handshake rules give %b", s_axil_awready, expected_awready));
      if (s_axil_wready !== expected_wready)
        error($sformatf("s_axil_wready is %b, the handshake rules give %b", s_axil_wready, expected_wready));
      if (s_axil_arready !== expected_arready)
        error($sformatf("s_axil_arready is %b, the handshake rules give %b", s_axil_arready, expected_arready));
      if (s_axil_bvalid !== (axil_response_waiting && !axil_in_reset))
        error($sformatf("s_axil_bvalid is %b, the handshake rules give %b", s_axil_bvalid,
                        axil_response_waiting && !axil_in_reset));
      if (s_axil_rvalid !== (axil_read_waiting && !axil_in_reset))
        error($sformatf("s_axil_rvalid is %b, the handshake rules give %b", s_axil_rvalid,
                        axil_read_waiting && !axil_in_reset));
      if (s_axil_bvalid && axil_response_waiting && s_axil_bresp !== axil_expected_bresp)
        error($sformatf("bresp %0d for address %h data %h, expected %0d", s_axil_bresp, axil_held_write_address,
                        axil_held_write_data, axil_expected_bresp));
      if (s_axil_rvalid && axil_read_waiting) begin
        if (s_axil_rresp !== axil_expected_rresp)
          error($sformatf("rresp %0d for address %h, expected %0d", s_axil_rresp, axil_held_read_address,
                          axil_expected_rresp));
        if (((s_axil_rdata ^ axil_expected_rdata) & axil_rdata_known) != 0)
          error($sformatf("rdata %h for address %h, expected %h (mask %h)", s_axil_rdata, axil_held_read_address,
                          axil_expected_rdata, axil_rdata_known));
        if ({axil_held_read_address[11:2], 2'b00} == ADDRESS_CONFIG && axil_expected_rresp == OKAY &&
            s_axil_rdata[7:0] != 8'd16 && s_axil_rdata[7:0] != 8'd32)
          error($sformatf("CONFIG reads PRODUCTS %0d, which is neither 16 nor 32", s_axil_rdata[7:0]));
      end
    end

    if (!axil_rst_n) begin
      axil_reset_seen = 1'b1;
      axil_in_reset = 1'b1;
      axil_address_held = 1'b0;
      axil_data_held = 1'b0;
      axil_response_waiting = 1'b0;
      axil_read_held = 1'b0;
      axil_read_waiting = 1'b0;
      for (int d = 0; d < 9; d++) begin
        staging_model[d] = DEFAULT_TABLE[d];
        live_model[d] = DEFAULT_TABLE[d];
      end
    end else if (axil_reset_seen) begin
      if (axil_in_reset)
        axil_release_cycle = cycle;
      axil_in_reset = 1'b0;
      if (axil_read_held) begin
        predict_read(axil_held_read_address, axil_expected_rdata, axil_expected_rresp, axil_rdata_known);
        axil_read_held = 1'b0;
        axil_read_waiting = 1'b1;
        axil_read_capture_cycle = cycle;
      end else if (axil_read_waiting && s_axil_rready) begin
        axil_read_waiting = 1'b0;
      end
      if (s_axil_arvalid && expected_arready) begin
        axil_read_held = 1'b1;
        axil_held_read_address = s_axil_araddr;
        axil_read_address_cycle = cycle;
      end
      if (axil_address_held && axil_data_held) begin
        apply_write(axil_held_write_address, axil_held_write_data, response);
        axil_expected_bresp = response;
        axil_address_held = 1'b0;
        axil_data_held = 1'b0;
        axil_response_waiting = 1'b1;
        axil_write_cycle = cycle;
      end else if (axil_response_waiting && s_axil_bready) begin
        axil_response_waiting = 1'b0;
      end
      if (s_axil_awvalid && expected_awready) begin
        axil_address_held = 1'b1;
        axil_held_write_address = s_axil_awaddr;
        axil_address_cycle = cycle;
      end
      if (s_axil_wvalid && expected_wready) begin
        axil_data_held = 1'b1;
        axil_held_write_data = s_axil_wdata;
        axil_data_cycle = cycle;
      end
    end
  end

  // AXI4-LITE MASTER
  bit axil_abort = 1'b0;
  bit axil_write_busy = 1'b0;
  bit axil_read_busy = 1'b0;

  task automatic wait_until_cycle(input longint target);
    while (cycle < target)
      @(posedge clk);
  endtask

  task automatic wait_axil_cycles(input int count);
    for (int i = 0; i < count && !axil_abort; i++)
      @(posedge axil_clk);
  endtask

  // With start_cycle set, address and data are offered so that the slave can take them at that edge.
  task automatic axil_write(input logic [11:0] address, input logic [31:0] data, output logic [1:0] response,
                            input int address_delay = 0, input int data_delay = 0, input int response_delay = 0,
                            input longint start_cycle = 0, input logic [3:0] strobes = 4'hF);
    response = 2'bxx;
    while (axil_write_busy || axil_abort)
      @(posedge axil_clk);
    axil_write_busy = 1'b1;
    if (start_cycle != 0)
      wait_until_cycle(start_cycle - 1);
    fork
      begin
        wait_axil_cycles(address_delay);
        @(negedge clk);
        if (!axil_abort) begin
          s_axil_awaddr = address;
          s_axil_awvalid = 1'b1;
          do
            @(posedge axil_clk);
          while (!s_axil_awready && !axil_abort);
          @(negedge clk);
          s_axil_awvalid = 1'b0;
        end
      end
      begin
        wait_axil_cycles(data_delay);
        @(negedge clk);
        if (!axil_abort) begin
          s_axil_wdata = data;
          s_axil_wstrb = strobes;
          s_axil_wvalid = 1'b1;
          do
            @(posedge axil_clk);
          while (!s_axil_wready && !axil_abort);
          @(negedge clk);
          s_axil_wvalid = 1'b0;
        end
      end
    join
    if (!axil_abort) begin
      if (response_delay == 0) begin
        s_axil_bready = 1'b1;
      end else begin
        do
          @(posedge axil_clk);
        while (!s_axil_bvalid && !axil_abort);
        wait_axil_cycles(response_delay - 1);
        @(negedge clk);
        if (!axil_abort)
          s_axil_bready = 1'b1;
      end
      while (!axil_abort) begin
        @(posedge axil_clk);
        if (s_axil_bvalid && s_axil_bready && !axil_abort) begin
          response = s_axil_bresp;
          break;
        end
      end
      @(negedge clk);
      s_axil_bready = 1'b0;
    end
    axil_write_busy = 1'b0;
  endtask

  task automatic axil_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                           input int address_delay = 0, input int response_delay = 0, input longint start_cycle = 0);
    data = 'x;
    response = 2'bxx;
    while (axil_read_busy || axil_abort)
      @(posedge axil_clk);
    axil_read_busy = 1'b1;
    if (start_cycle != 0)
      wait_until_cycle(start_cycle - 1);
    wait_axil_cycles(address_delay);
    @(negedge clk);
    if (!axil_abort) begin
      s_axil_araddr = address;
      s_axil_arvalid = 1'b1;
      if (response_delay == 0)
        s_axil_rready = 1'b1;
      do
        @(posedge axil_clk);
      while (!s_axil_arready && !axil_abort);
      @(negedge clk);
      s_axil_arvalid = 1'b0;
    end
    if (!axil_abort) begin
      if (response_delay != 0) begin
        do
          @(posedge axil_clk);
        while (!s_axil_rvalid && !axil_abort);
        wait_axil_cycles(response_delay - 1);
        @(negedge clk);
        if (!axil_abort)
          s_axil_rready = 1'b1;
      end
      while (!axil_abort) begin
        @(posedge axil_clk);
        if (s_axil_rvalid && s_axil_rready && !axil_abort) begin
          data = s_axil_rdata;
          response = s_axil_rresp;
          break;
        end
      end
      @(negedge clk);
    end
    s_axil_rready = 1'b0;
    axil_read_busy = 1'b0;
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data,
                                input logic [1:0] expected = OKAY);
    logic [1:0] response;
    axil_write(address, data, response);
    if (response !== expected)
      error($sformatf("write of %h to %h answered %0d, expected %0d", data, address, response, expected));
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    axil_read(address, data, response);
  endtask

  task automatic read_status(output logic [31:0] status);
    read_register(ADDRESS_STATUS, status);
  endtask

  task automatic read_site_count(output int count);
    logic [31:0] data;
    read_register(ADDRESS_SITE_COUNT, data);
    count = int'(data[15:0]);
  endtask

  task automatic check_status(input logic [31:0] expected, input logic [31:0] mask, input string when);
    logic [31:0] status;
    read_status(status);
    if ((status & mask) != (expected & mask))
      error($sformatf("STATUS %h %s, expected %h under mask %h", status, when, expected, mask));
  endtask

  task automatic check_site_count(input int expected, input string when);
    int count;
    read_site_count(count);
    if (count != expected)
      error($sformatf("SITE_COUNT %0d %s, expected %0d", count, when, expected));
  endtask

  // table_index below 0 writes the default table.
  task automatic write_table(input int table_index);
    for (int d = 0; d < 9; d++)
      write_register(ADDRESS_WEIGHT0 + 12'(4 * d), {23'd0, table_weight(table_index, d)});
  endtask

  task automatic commit();
    write_register(ADDRESS_CONTROL, 32'h1);
  endtask

  task automatic read_products();
    logic [31:0] data;
    read_register(ADDRESS_CONFIG, data);
    products = int'(data[7:0]);
  endtask

  // RESETS
  task automatic start_run();
    rst_n = 1'b0;
    axil_rst_n = 1'b0;
    repeat (8)
      @(posedge axil_clk);
    @(negedge clk);
    rst_n = 1'b1;
    axil_rst_n = 1'b1;
    repeat (2)
      @(posedge axil_clk);
    read_products();
  endtask

  // Asserted and released at falling edges of clk, held for at least two axil_clk cycles.
  task automatic pulse_core_reset(input int low_cycles);
    @(negedge clk);
    rst_n = 1'b0;
    abort_streams();
    repeat (low_cycles - 2)
      @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    forget_expected();
  endtask

  // Asserted and released at the falling edge of clk inside the high phase of axil_clk. The reset ends at the
  // next axil_clk edge, which samples it high.
  task automatic pulse_axil_reset(input int low_axil_cycles, output longint release_edge);
    @(posedge axil_clk);
    @(negedge clk);
    axil_rst_n = 1'b0;
    axil_abort = 1'b1;
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_bready = 1'b0;
    s_axil_rready = 1'b0;
    repeat (low_axil_cycles)
      @(posedge axil_clk);
    @(negedge clk);
    axil_rst_n = 1'b1;
    release_edge = cycle + 2;
    while (axil_write_busy || axil_read_busy)
      @(negedge clk);
    axil_abort = 1'b0;
  endtask

  // SITE HELPERS
  int next_tag = 0;

  task automatic queue_site(input int site, input int table_index, input bit expected = 1'b1);
    queue_tile(CAMERA, site, next_tag);
    queue_tile(RENDER, site, next_tag);
    if (expected)
      expect_record(site_record(site, table_index, next_tag));
    next_tag = (next_tag + 1) % 8;
  endtask

  // Until CONFIG has been read the budget assumes the slower array of 16 lanes.
  function automatic longint site_timeout(input int sites);
    int lanes;
    lanes = (products == 32) ? 32 : 16;
    return longint'(sites) * (295936 / lanes + 2500) + 20000;
  endfunction

  task automatic settle_and_check_end(input int total_records, input logic [31:0] status_expected,
                                      input logic [31:0] status_mask);
    repeat (400)
      @(posedge clk);
    if (expected_first.size() != 0)
      error($sformatf("%0d records still expected at the end", expected_first.size()));
    check_status(status_expected, status_mask, "at the end");
    check_site_count(total_records, "at the end");
  endtask

  // WORKLOAD RUN
  task automatic run_workload();
    longint interval;
    longint longest;
    logic [31:0] data;
    load_set("workload");
    watchdog_cycles = site_timeout(camera_tile_count) + 20000;
    start_run();
    read_register(ADDRESS_ID, data);
    $display("FIGURE products %0d", products);
    for (int site = 0; site < camera_tile_count; site++)
      queue_site(site, 0);
    wait_records(camera_tile_count, site_timeout(camera_tile_count));
    if (camera_tile_count < 4)
      fatal("the workload set needs four sites to measure the site period");
    longest = 0;
    for (int i = 2; i < camera_tile_count; i++) begin
      interval = record_cycle[i] - record_cycle[i - 1];
      $display("site period between records %0d and %0d: %0d cycles", i - 1, i, interval);
      if (interval > longest)
        longest = interval;
    end
    $display("FIGURE site_cycles %0d", longest);
    settle_and_check_end(camera_tile_count, case_meta[4], case_meta[5] | COMMIT_PENDING);
  endtask

  // BACKPRESSURE RUN
  bit traffic_stop = 1'b0;

  task automatic check_site_count_bounds(input int count, input longint capture);
    int lower;
    int upper;
    lower = 0;
    upper = 0;
    for (int i = 0; i < record_cycle.size(); i++) begin
      if (record_cycle[i] < capture)
        upper++;
      if (record_cycle[i] + 6 <= capture)
        lower++;
    end
    if (count < lower || count > upper)
      error($sformatf("SITE_COUNT %0d read at cycle %0d, records give %0d to %0d", count, capture, lower, upper));
  endtask

  // Writes to CONTROL would commit the staging table, so random addresses skip it.
  function automatic logic [11:0] random_address_without_control();
    logic [11:0] address;
    do
      address = 12'(random_range(0, 4095));
    while ({address[11:2], 2'b00} == ADDRESS_CONTROL);
    return address;
  endfunction

  task automatic random_register_traffic();
    logic [31:0] data;
    logic [1:0] response;
    logic [11:0] address;
    int choice;
    while (!traffic_stop) begin
      choice = random_range(0, 9);
      address = 12'(random_range(0, 4095));
      if (choice < 4) begin
        data = random_next();
        if (random_range(0, 1) == 0)
          data[8:0] = DEFAULT_TABLE[random_range(0, 8)];
        axil_write(ADDRESS_WEIGHT0 + 12'(4 * random_range(0, 8)) + 12'(random_range(0, 3)), data, response,
                   random_range(0, 4), random_range(0, 4), random_range(0, 4), 0, 4'(random_range(0, 15)));
      end else if (choice < 5) begin
        axil_write(random_address_without_control(), random_next(), response, random_range(0, 4),
                   random_range(0, 4), random_range(0, 4));
      end else if (choice < 7) begin
        axil_read(address, data, response, random_range(0, 4), random_range(0, 4));
      end else if (choice < 8) begin
        axil_read(ADDRESS_WEIGHT0 + 12'(4 * random_range(0, 8)), data, response, random_range(0, 4),
                  random_range(0, 4));
      end else begin
        axil_read(ADDRESS_SITE_COUNT, data, response, random_range(0, 4), random_range(0, 4));
        check_site_count_bounds(int'(data[15:0]), axil_read_capture_cycle);
      end
      repeat (random_range(0, 6))
        @(posedge axil_clk);
    end
  endtask

  task automatic run_backpressure();
    int sites;
    int seed;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = 32'h2545F491 ^ (seed * 32'h9E3779B9);
    load_set("workload");
    sites = 3;
    watchdog_cycles = site_timeout(sites) * 2 + 20000;
    start_run();
    stream_gap_mode[CAMERA] = 1;
    stream_gap_mode[RENDER] = 1;
    result_ready_mode = 1;
    for (int site = 0; site < sites; site++)
      queue_site(site, 0);
    fork
      begin
        wait_records(sites, site_timeout(sites) * 2);
        traffic_stop = 1'b1;
      end
      random_register_traffic();
    join
    result_ready_mode = 0;
    settle_and_check_end(sites, 32'h0, 32'hF);
  endtask

  // CORE RESET RUN
  task automatic check_first_pixels(input longint planned_release);
    repeat (3)
      @(posedge clk);
    if (core_release_cycle != planned_release)
      error($sformatf("rst_n released at cycle %0d, the bench planned %0d", core_release_cycle, planned_release));
    if (stream_job_first_cycle[CAMERA] != planned_release + 1 || stream_job_first_cycle[RENDER] != planned_release + 1)
      error($sformatf("first pixels after rst_n taken at cycles %0d and %0d, expected %0d",
                      stream_job_first_cycle[CAMERA], stream_job_first_cycle[RENDER], planned_release + 1));
  endtask

  task automatic run_core_reset();
    logic [31:0] data;
    logic [1:0] response;
    longint mark;
    longint planned_release;
    load_set("commit");
    watchdog_cycles = site_timeout(6) + 20000;
    start_run();

    // site 0 on the default table, then table 1 committed while it runs
    queue_site(0, 0);
    queue_site(1, 1, 1'b0);
    wait_streams_idle(20000);
    repeat (600)
      @(posedge clk);
    write_table(1);
    commit();
    check_status(COMMIT_PENDING, 32'hF, "after a commit while site 0 runs");
    wait_records(1, site_timeout(1));

    // reset while site 1 matches and the camera tile of site 2 is half sent, a read taken during the reset
    queue_site(2, 1, 1'b0);
    mark = stream_beats[CAMERA];
    while (stream_beats[CAMERA] < mark + 1200)
      @(posedge clk);
    fork
      begin
        repeat (2)
          @(negedge clk);
        axil_read(ADDRESS_ID, data, response);
        if (data != IDENTIFIER || response != OKAY)
          error("ID read during rst_n failed");
      end
    join_none
    pulse_core_reset(4);
    planned_release = cycle + 1;
    queue_tile(CAMERA, 0, 3, 0, 0, planned_release + 1);
    queue_tile(RENDER, 0, 3, 0, 0, planned_release + 1);
    expect_record(site_record(0, 1, 3));
    next_tag = 4;
    check_first_pixels(planned_release);
    check_site_count(0, "after rst_n");
    check_status(COMMIT_PENDING, 32'hF, "after rst_n with table 1 live and the shadow back to the default");
    wait_records(2, site_timeout(1));
    repeat (100)
      @(posedge clk);
    check_site_count(1, "after the first site after rst_n");
    check_status(32'h0, 32'hF, "after the first site after rst_n");

    // a render framing flag cleared before the reset must not come back with it
    queue_beat(RENDER, 16'h0021);
    wait_streams_idle(100);
    repeat (8)
      @(posedge axil_clk);
    check_status(REN_FRAMING, 32'hF, "after a stray render pixel");
    write_register(ADDRESS_STATUS, REN_FRAMING);

    // reset with a record waiting, a full buffer and an error record queued behind them
    result_ready_mode = 2;
    @(negedge clk);
    m_res_tready = 1'b0;
    queue_site(1, 1, 1'b0);
    queue_site(2, 1, 1'b0);
    queue_tile(CAMERA, 0, 6, 0, 3);
    wait_result_valid(site_timeout(1));
    wait_streams_idle(20000);
    fork
      check_ready_low(CAMERA, 20, 280, "while an error record waits behind older sites");
      check_ready_low(RENDER, 20, 280, "while an error record waits behind older sites");
    join
    fork
      begin
        repeat (4)
          @(posedge axil_clk);
        write_register(ADDRESS_WEIGHT0 + 12'd20, 32'h0AC);
        read_register(ADDRESS_WEIGHT0 + 12'd20, data);
        if (data != 32'h0AC)
          error($sformatf("WEIGHT5 reads %h during rst_n, expected 0AC", data));
      end
    join_none
    pulse_core_reset(40);
    planned_release = cycle + 1;
    result_ready_mode = 0;
    queue_tile(CAMERA, 2, 6, 0, 0, planned_release + 1);
    queue_tile(RENDER, 2, 6, 0, 0, planned_release + 1);
    expect_record(site_record(2, 1, 6));
    next_tag = 7;
    check_first_pixels(planned_release);
    check_site_count(0, "after the second rst_n");
    wait_records(3, site_timeout(1));
    settle_and_check_end(1, CAM_FRAMING, 32'hF);
  endtask

  // AXI4-LITE RESET RUN
  task automatic run_axil_reset();
    logic [31:0] data;
    logic [1:0] response;
    longint release_edge;
    load_set("commit");
    watchdog_cycles = site_timeout(4) + 20000;
    start_run();

    // a stray camera pixel sets CAM_FRAMING, site 0 runs on the default table, site 1 on table 1
    queue_beat(CAMERA, 16'h0055);
    repeat (20)
      @(posedge clk);
    check_status(CAM_FRAMING, 32'hF, "after a stray camera pixel");
    queue_site(0, 0);
    queue_site(1, 1);
    wait_streams_idle(20000);
    repeat (600)
      @(posedge clk);
    write_table(1);
    commit();
    wait_records(1, site_timeout(1));
    repeat (2000)
      @(posedge clk);

    // reset with a write address taken and its data missing, and a read response waiting
    fork
      axil_write(ADDRESS_WEIGHT0, 32'h0AC, response, 0, 30, 0);
      axil_read(ADDRESS_WEIGHT0 + 12'd4, data, response, 0, 30);
    join_none
    repeat (4)
      @(posedge axil_clk);
    if (!axil_address_held || !axil_read_waiting)
      error("the write address or the read response is not outstanding before axil_rst_n");
    pulse_axil_reset(2, release_edge);
    axil_read(ADDRESS_WEIGHT0, data, response, 0, 0, release_edge + 2);
    if (axil_release_cycle != release_edge)
      error($sformatf("axil_rst_n released at cycle %0d, the bench planned %0d", axil_release_cycle, release_edge));
    if (axil_read_address_cycle != release_edge + 2)
      error($sformatf("read address after axil_rst_n taken at cycle %0d, expected %0d", axil_read_address_cycle,
                      release_edge + 2));
    if (data != {23'd0, DEFAULT_TABLE[0]} || response != OKAY)
      error($sformatf("WEIGHT0 reads %h after axil_rst_n, expected the default %h", data, DEFAULT_TABLE[0]));
    for (int d = 1; d < 9; d++)
      read_register(ADDRESS_WEIGHT0 + 12'(4 * d), data);
    read_register(ADDRESS_CONTROL, data);
    check_status(COMMIT_PENDING, 32'hF, "after axil_rst_n while site 1 runs on table 1");
    repeat (20)
      @(posedge axil_clk);
    check_status(COMMIT_PENDING, 32'hF, "twenty cycles after axil_rst_n");
    check_site_count(1, "after axil_rst_n");

    // site 1 keeps table 1, site 2 loads the default table
    queue_site(2, 0);
    wait_records(3, site_timeout(2));
    repeat (100)
      @(posedge clk);
    check_status(32'h0, 32'hF, "after the site that loads the default table");
    check_site_count(3, "after three sites");

    // reset with a write response waiting, then a write in the first cycle
    fork
      axil_write(ADDRESS_WEIGHT0 + 12'd8, 32'h0AC, response, 0, 0, 30);
    join_none
    repeat (4)
      @(posedge axil_clk);
    if (!axil_response_waiting)
      error("the write response is not outstanding before axil_rst_n");
    pulse_axil_reset(3, release_edge);
    axil_write(ADDRESS_WEIGHT0 + 12'd12, 32'h0AC, response, 0, 0, 0, release_edge + 2);
    if (axil_address_cycle != release_edge + 2 || axil_data_cycle != release_edge + 2)
      error("write after axil_rst_n not taken in the first cycle");
    if (response != OKAY)
      error("write after axil_rst_n not answered OKAY");
    read_register(ADDRESS_WEIGHT0 + 12'd8, data);
    read_register(ADDRESS_WEIGHT0 + 12'd12, data);
    settle_and_check_end(3, 32'h0, 32'hF);
  endtask

  task automatic check_ready_low(input int stream, input int settle, input int span, input string when);
    int high_cycles;
    repeat (settle)
      @(posedge clk);
    high_cycles = 0;
    repeat (span) begin
      @(posedge clk);
      if (stream_ready(stream))
        high_cycles++;
    end
    if (high_cycles != 0)
      error($sformatf("%s tready high in %0d of %0d cycles %s", stream == CAMERA ? "s_cam" : "s_ren", high_cycles,
                      span, when));
  endtask

  // REGISTERS RUN
  localparam logic [11:0] UNMAPPED_ADDRESSES [12] = '{12'h014, 12'h018, 12'h020, 12'h03C, 12'h064, 12'h068, 12'h080,
                                                      12'h100, 12'h441, 12'h7FC, 12'h842, 12'hFFF};

  task automatic run_registers();
    logic [31:0] data;
    logic [31:0] status;
    logic [1:0] response;
    logic [11:0] address;
    logic [8:0] encoding;
    logic [8:0] previous_weight;
    longint event_cycle;
    int index;
    int set_offset;
    load_set("workload");
    watchdog_cycles = site_timeout(2) + 60000;
    start_run();

    // reset values
    read_register(ADDRESS_ID, data);
    read_register(ADDRESS_CONFIG, data);
    read_register(ADDRESS_CONTROL, data);
    check_status(32'h0, 32'hFFFF_FFFF, "after reset");
    check_site_count(0, "after reset");
    for (int d = 0; d < 9; d++)
      read_register(ADDRESS_WEIGHT0 + 12'(4 * d), data);

    // unmapped and read-only addresses, ignored address bits and strobes
    for (int i = 0; i < 12; i++) begin
      address = UNMAPPED_ADDRESSES[i];
      axil_read(address, data, response);
      if (response != SLVERR || data != 0)
        error($sformatf("read of unmapped %h answered %0d with %h", address, response, data));
      write_register(address, 32'h0000_000E, SLVERR);
    end
    write_register(ADDRESS_ID, 32'h0, SLVERR);
    write_register(ADDRESS_CONFIG, 32'h0, SLVERR);
    write_register(ADDRESS_SITE_COUNT, 32'h1234, SLVERR);
    read_register(ADDRESS_ID, data);
    read_register(ADDRESS_CONFIG + 12'd3, data);
    check_site_count(0, "after a write to SITE_COUNT");
    read_register(ADDRESS_WEIGHT0 + 12'd1, data);
    read_register(ADDRESS_WEIGHT0 + 12'd34, data);
    axil_write(ADDRESS_WEIGHT0 + 12'd7, 32'hFFFF_FE8B, response, 0, 0, 0, 0, 4'h0);
    if (response != OKAY)
      error("legal weight with upper bits set and no strobes not answered OKAY");
    read_register(ADDRESS_WEIGHT0 + 12'd4, data);
    if (data != 32'h08B)
      error($sformatf("WEIGHT1 reads %h after a write of FFFFFE8B without strobes, expected 08B", data));

    // every encoding of a weight, with the channels in random order
    for (int i = 0; i < 512; i++)
      illegal_weights[i] = '1;
    $readmemh("tests/cases/weights_illegal.hex", illegal_weights);
    if (illegal_weights[0] === '1)
      error("tests/cases/weights_illegal.hex holds no encoding");
    for (int i = 0; i < 512 && illegal_weights[i] !== '1; i++)
      if (weight_legal(illegal_weights[i][8:0]))
        error($sformatf("weights_illegal.hex lists %h, which the bench takes as legal", illegal_weights[i]));
    for (int i = 0; i < 512; i++) begin
      encoding = 9'(i);
      index = i % 9;
      address = ADDRESS_WEIGHT0 + 12'(4 * index);
      previous_weight = staging_model[index];
      axil_write(address + 12'(random_range(0, 3)), {23'd0, encoding}, response, random_range(0, 3),
                 random_range(0, 3), random_range(0, 2));
      if (response != (weight_legal(encoding) ? OKAY : SLVERR))
        error($sformatf("weight encoding %h answered %0d", encoding, response));
      axil_read(address, data, response, random_range(0, 1), random_range(0, 1));
      if (data[8:0] != (weight_legal(encoding) ? encoding : previous_weight))
        error($sformatf("WEIGHT%0d reads %h after a write of %h", index, data, encoding));
    end

    // a read and a write taken on one edge see the old value, a read one edge later the new one
    write_register(ADDRESS_WEIGHT0 + 12'd8, 32'h0CD);
    fork
      axil_write(ADDRESS_WEIGHT0 + 12'd8, 32'h0AC, response);
      axil_read(ADDRESS_WEIGHT0 + 12'd8, data, response);
    join
    if (axil_read_address_cycle != axil_address_cycle || axil_read_address_cycle != axil_data_cycle)
      error("read and write of WEIGHT2 not taken on one edge");
    if (data != 32'h0CD)
      error($sformatf("read taken with the write on one edge returns %h, expected the old 0CD", data));
    fork
      axil_write(ADDRESS_WEIGHT0 + 12'd8, 32'h08B, response);
      begin
        @(posedge axil_clk);
        axil_read(ADDRESS_WEIGHT0 + 12'd8, data, response);
      end
    join
    if (axil_read_address_cycle != axil_address_cycle + 2)
      error("read of WEIGHT2 not taken one edge after the write");
    if (data != 32'h08B)
      error($sformatf("read taken one edge after the write returns %h, expected the new 08B", data));
    axil_write(ADDRESS_WEIGHT0 + 12'd8, 32'h009, response, 0, 3, 0);
    axil_write(ADDRESS_WEIGHT0 + 12'd8, 32'h00D, response, 4, 0, 2);
    axil_write(ADDRESS_WEIGHT0 + 12'd8, 32'h0AC, response, 2, 2, 5);
    read_register(ADDRESS_WEIGHT0 + 12'd8, data);

    // commit of the default table and one site
    write_table(-1);
    commit();
    read_register(ADDRESS_CONTROL, data);
    check_status(COMMIT_PENDING, 32'hF, "after a commit with no site");
    repeat (50)
      @(posedge axil_clk);
    check_status(COMMIT_PENDING, 32'hF, "fifty cycles after a commit with no site");
    queue_site(0, 0);
    wait_records(1, site_timeout(1));
    read_register(ADDRESS_SITE_COUNT, data);
    check_site_count_bounds(int'(data[15:0]), axil_read_capture_cycle);
    check_status(32'h0, 32'hF, "after the site that loads the committed table");
    check_site_count(1, "after one site");

    // framing flags and their clearing
    queue_beat(CAMERA, 16'h0011);
    wait_streams_idle(100);
    repeat (8)
      @(posedge axil_clk);
    check_status(CAM_FRAMING, 32'hF, "after a stray camera pixel");
    queue_beat(RENDER, 16'h0022);
    wait_streams_idle(100);
    repeat (8)
      @(posedge axil_clk);
    check_status(CAM_FRAMING | REN_FRAMING, 32'hF, "after a stray render pixel");
    write_register(ADDRESS_STATUS, 32'h1);
    check_status(CAM_FRAMING | REN_FRAMING, 32'hF, "after writing 1 to COMMIT_PENDING");
    write_register(ADDRESS_STATUS, CAM_FRAMING);
    check_status(REN_FRAMING, 32'hF, "after clearing CAM_FRAMING");
    write_register(ADDRESS_STATUS, 32'hFFFF_FFFF);
    check_status(32'h0, 32'hF, "after clearing every flag");

    // edge at which a stray pixel sets CAM_FRAMING, seen by reads captured one edge apart
    set_offset = -1;
    for (int k = 1; k <= 8 && set_offset < 0; k++) begin
      @(posedge axil_clk);
      event_cycle = cycle + 8;
      queue_beat(CAMERA, 16'h0033, event_cycle);
      axil_read(ADDRESS_STATUS, status, response, 0, 0, event_cycle + 2 * (k - 1));
      if (stream_taken_cycle[CAMERA] != event_cycle)
        error($sformatf("stray pixel taken at cycle %0d, planned %0d", stream_taken_cycle[CAMERA], event_cycle));
      if (axil_read_capture_cycle != event_cycle + 2 * k)
        error("STATUS read not captured at the planned edge");
      if (status[1])
        set_offset = k - 1;
      repeat (6)
        @(posedge axil_clk);
      write_register(ADDRESS_STATUS, CAM_FRAMING);
    end
    if (set_offset < 0) begin
      error("CAM_FRAMING not set within three axil_clk cycles of a stray pixel");
    end else begin
      $display("CAM_FRAMING sets %0d axil_clk edges after the pixel edge", set_offset);
      if (set_offset > 3)
        error($sformatf("CAM_FRAMING sets %0d axil_clk cycles after its event", set_offset));

      // a clear one edge before, on and one edge after the setting edge
      for (int j = -1; j <= 1; j++) begin
        @(posedge axil_clk);
        event_cycle = cycle + 8;
        queue_beat(CAMERA, 16'h0044, event_cycle);
        axil_write(ADDRESS_STATUS, CAM_FRAMING, response, 0, 0, 0, event_cycle + 2 * (set_offset + j) - 2);
        if (axil_write_cycle != event_cycle + 2 * (set_offset + j))
          error($sformatf("clear took effect at cycle %0d, planned %0d", axil_write_cycle,
                          event_cycle + 2 * (set_offset + j)));
        repeat (6)
          @(posedge axil_clk);
        read_status(status);
        if (status[1] != (j <= 0))
          error($sformatf("CAM_FRAMING reads %b after a clear %0d edges from its setting edge", status[1], j));
        write_register(ADDRESS_STATUS, CAM_FRAMING);
      end
    end

    // a finished camera tile with tag 1 meets a render tile with tag 2
    queue_tile(CAMERA, 1, 1);
    wait_streams_idle(10000);
    check_ready_low(CAMERA, 20, 300, "while the finished camera tile waits for its partner");
    queue_tile(RENDER, 2, 2);
    expect_record(error_record(1));
    wait_records(2, 20000);
    repeat (8)
      @(posedge axil_clk);
    check_status(TAG_MISMATCH, 32'hF, "after a tag mismatch");
    write_register(ADDRESS_STATUS, TAG_MISMATCH);
    check_status(32'h0, 32'hF, "after clearing TAG_MISMATCH");
    check_site_count(2, "after the error record");

    // a tile start carrying tlast kills its pair, and again on the dead tag sends no second record
    queue_beat(CAMERA, 16'h0B12);
    expect_record(error_record(2));
    wait_records(3, 20000);
    repeat (8)
      @(posedge axil_clk);
    check_status(CAM_FRAMING, 32'hF, "after a camera tile start with tlast");
    write_register(ADDRESS_STATUS, CAM_FRAMING);
    queue_beat(CAMERA, 16'h0B13);
    repeat (400)
      @(posedge clk);
    check_status(CAM_FRAMING, 32'hF, "after a tile start with tlast on the dead tag");
    next_tag = 3;
    queue_site(3, 0);
    wait_records(4, site_timeout(1));
    settle_and_check_end(4, CAM_FRAMING, 32'hF);
  endtask

  // COMMIT RUN
  int commit_live = 0;
  int commit_outcome [int];

  // Both tiles end on one edge while the matcher is idle, so the site start follows that edge by a fixed number of
  // cycles, and a commit at offset cycles after it sweeps across the start.
  task automatic commit_trial(input int offset, input int site, output int outcome);
    int old_table;
    int new_table;
    longint commit_edge;
    longint actual_offset;
    logic [31:0] status;
    logic [1:0] response;
    int tag;
    int index;
    old_table = commit_live;
    new_table = (commit_live + 1) % 3;
    index = expected_total;
    tag = next_tag;
    next_tag = (next_tag + 1) % 8;
    queue_tile(CAMERA, site, tag, CAMERA_BEATS - 1);
    queue_tile(RENDER, site, tag, RENDER_BEATS - 1);
    expect_either(site_record(site, old_table, tag), site_record(site, new_table, tag));
    write_table(new_table);
    wait_records(index, site_timeout(1));
    wait_streams_idle(20000);
    repeat (100)
      @(posedge clk);

    commit_edge = cycle + 40 + offset;
    if (commit_edge % 2 == 0)
      commit_edge++;
    queue_beat(CAMERA, camera_words[camera_tile_first[site] + CAMERA_BEATS - 1], commit_edge - offset);
    queue_beat(RENDER, render_words[render_tile_first[site] + RENDER_BEATS - 1], commit_edge - offset);
    axil_write(ADDRESS_CONTROL, 32'h1, response, 0, 0, 0, commit_edge - 2);
    if (axil_write_cycle != commit_edge)
      error($sformatf("commit took effect at cycle %0d, planned %0d", axil_write_cycle, commit_edge));
    wait_streams_idle(1000);
    actual_offset = axil_write_cycle - stream_job_first_cycle[RENDER];
    if (stream_job_first_cycle[CAMERA] != stream_job_first_cycle[RENDER])
      error("the last camera and render pixels were not taken on one edge");
    commit_live = new_table;

    wait_records(index + 1, site_timeout(1));
    repeat (100)
      @(posedge clk);
    read_status(status);
    outcome = status[0] ? 1 : 0;
    if (record_choice[index] == 0 && !status[0])
      error($sformatf("commit %0d cycles after the last pixel: COMMIT_PENDING reads 0 but the site used the old table",
                      actual_offset));
    if (record_choice[index] == 1 && status[0])
      error($sformatf("commit %0d cycles after the last pixel: the site used the new table but COMMIT_PENDING reads 1",
                      actual_offset));
    if (actual_offset != offset)
      error($sformatf("last render pixel taken %0d cycles before the commit, planned %0d", actual_offset, offset));
    commit_outcome[int'(actual_offset)] = outcome;
    $display("commit %0d cycles after the last pixel: the site used the %s table", actual_offset,
             status[0] ? "old" : "new");
  endtask

  task automatic run_commit();
    int probe;
    int site;
    int outcome;
    int low;
    int high;
    load_set("commit");
    if (case_table_count < 3 || case_record_count != 3 * camera_tile_count)
      fatal("the commit set needs three tables and one record for every site and table");
    watchdog_cycles = site_timeout(16) + 40000;
    start_run();

    // a commit while site 0 runs, then a second before site 1 starts
    queue_site(0, 0);
    queue_site(1, 2);
    wait_streams_idle(20000);
    repeat (1500)
      @(posedge clk);
    write_table(1);
    commit();
    check_status(COMMIT_PENDING, 32'hF, "after a commit while site 0 runs");
    write_table(2);
    commit();
    check_status(COMMIT_PENDING, 32'hF, "after a second commit while site 0 runs");
    repeat (3000)
      @(posedge clk);
    check_status(COMMIT_PENDING, 32'hF, "late in site 0");
    wait_records(1, site_timeout(1));
    repeat (100)
      @(posedge clk);
    check_status(32'h0, 32'hF, "after site 1 has started");
    commit_live = 2;
    wait_records(2, site_timeout(1));

    // coarse probes until a commit misses the site, then halving down to the site start
    site = 2;
    probe = 24;
    forever begin
      commit_trial(probe, site % 3, outcome);
      site++;
      if (outcome == 1)
        break;
      probe = probe * 2;
      if (probe > 400)
        fatal("a commit 400 cycles after the last pixel still reached the site");
    end
    high = probe;
    low = 0;
    while (high - low > 1) begin
      probe = (low + high) / 2;
      commit_trial(probe, site % 3, outcome);
      site++;
      if (outcome == 1)
        high = probe;
      else
        low = probe;
    end
    if (!commit_outcome.exists(low)) begin
      commit_trial(low, site % 3, outcome);
      site++;
    end
    $display("site start %0d cycles after the last pixel, a commit on that edge stays pending", high);
    foreach (commit_outcome[o])
      if ((o < high) != (commit_outcome[o] == 0))
        error($sformatf("a commit %0d cycles after the last pixel breaks the order of outcomes", o));

    // one committed table for every site of the weights set
    wait_records(site, site_timeout(1));
    load_set("weights");
    if (case_table_count != camera_tile_count)
      fatal("the weights set needs one table for every site");
    for (int i = 0; i < camera_tile_count; i++) begin
      write_table(i);
      commit();
      queue_site(i, i);
      wait_records(site + i + 1, site_timeout(1));
    end
    settle_and_check_end(site + camera_tile_count, 32'h0, 32'hF);
  endtask

  // PEAKS RUN
  task automatic run_peaks();
    int total;
    total = 0;
    watchdog_cycles = site_timeout(12) + 20000;
    start_run();
    for (int part = 0; part < 2; part++) begin
      load_set(part == 0 ? "edges" : "plateaus");
      for (int site = 0; site < camera_tile_count; site++)
        queue_site(site, 0);
      total += camera_tile_count;
      wait_records(total, site_timeout(camera_tile_count));
    end
    settle_and_check_end(total, 32'h0, 32'hF);
  endtask

  // FRAMING RUN
  task automatic run_framing(input string name);
    int seed;
    load_set(name);
    watchdog_cycles = site_timeout(case_matched_sites) + 3 * camera_word_count + 60000;
    if ($value$plusargs("seed=%d", seed)) begin
      random_state = 32'h2545F491 ^ (seed * 32'h9E3779B9);
      stream_gap_mode[CAMERA] = 1;
      stream_gap_mode[RENDER] = 1;
    end
    start_run();
    if (stream_gap_mode[CAMERA] != 0)
      result_ready_mode = 1;
    for (int i = 0; i < case_record_count; i++)
      expect_record(case_records[i]);
    queue_stream(CAMERA);
    queue_stream(RENDER);
    wait_records(case_record_count, site_timeout(case_matched_sites) + 3 * camera_word_count + 40000);
    wait_streams_idle(20000);
    result_ready_mode = 0;
    settle_and_check_end(case_record_count, case_meta[4], case_meta[5] | COMMIT_PENDING);
  endtask

  // SEQUENCE
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    $display("test %s, clk period %0.3f ns", test_name, period_ns);
    case (test_name)
      "workload": run_workload();
      "backpressure": run_backpressure();
      "core_reset": run_core_reset();
      "axil_reset": run_axil_reset();
      "registers": run_registers();
      "commit": run_commit();
      "peaks": run_peaks();
      "framing_cam": run_framing("framing_cam");
      "framing_ren": run_framing("framing_ren");
      "framing_pairing": run_framing("framing_pairing");
      default: fatal($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
