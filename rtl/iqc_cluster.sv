module iqc_cluster #(
  parameter int RF_ENTRIES = 12
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // sequencer
  input  logic        accumulate_start,
  input  logic        accumulate_first,
  input  logic [5:0]  stat_shift,
  input  logic [8:0]  fold_total,
  input  logic [3:0]  shifted_stages,
  input  logic        solve_start,
  input  logic        extract_start,
  output logic        accumulate_done,
  output logic        solve_done,
  output logic        extract_done,
  output logic [9:0]  ill_pairs,
  output logic        ill_pairs_valid,

  // bank pairs
  output logic        ref0_enable,
  output logic        ref0_write,
  output logic [8:0]  ref0_address,
  output logic [31:0] ref0_write_data,
  input  logic [31:0] ref0_read_data,
  output logic        ref1_enable,
  output logic        ref1_write,
  output logic [8:0]  ref1_address,
  output logic [31:0] ref1_write_data,
  input  logic [31:0] ref1_read_data,
  output logic        fb0_enable,
  output logic        fb0_write,
  output logic [8:0]  fb0_address,
  output logic [31:0] fb0_write_data,
  input  logic [31:0] fb0_read_data,
  output logic        fb1_enable,
  output logic        fb1_write,
  output logic [8:0]  fb1_address,
  output logic [31:0] fb1_write_data,
  input  logic [31:0] fb1_read_data,

  // statistics memories
  output logic        stat0_enable,
  output logic        stat0_write,
  output logic [8:0]  stat0_address,
  output logic [63:0] stat0_write_data,
  input  logic [63:0] stat0_read_data,
  output logic        stat1_enable,
  output logic        stat1_write,
  output logic [8:0]  stat1_address,
  output logic [63:0] stat1_write_data,
  input  logic [63:0] stat1_read_data,
  output logic        stat2_enable,
  output logic        stat2_write,
  output logic [8:0]  stat2_address,
  output logic [63:0] stat2_write_data,
  input  logic [63:0] stat2_read_data,
  output logic        stat3_enable,
  output logic        stat3_write,
  output logic [8:0]  stat3_address,
  output logic [63:0] stat3_write_data,
  input  logic [63:0] stat3_read_data,

  // tap registers
  output logic        tap_write,
  output logic [4:0]  tap_index,
  output logic [31:0] tap_data
);

  localparam int ENTRY_BITS = $clog2(RF_ENTRIES);
  localparam logic [3:0] SOURCE_HALF = 4'd11;

  // schedules
  logic accumulate_running;
  logic accumulate_finished;
  logic accumulate_bank_read;
  logic [1:0] accumulate_bank_select;
  logic [8:0] accumulate_bank_address;
  logic accumulate_load;
  logic [3:0] accumulate_load_source;
  logic [3:0] accumulate_load_destination;
  logic accumulate_cmac_issue;
  logic [1:0] accumulate_cmac_mode;
  logic [3:0] accumulate_cmac_a;
  logic [3:0] accumulate_cmac_b;
  logic [6:0] accumulate_cmac_shift;
  logic accumulate_cmac_accumulate;
  logic [2:0] accumulate_addend_field;
  logic accumulate_stat_read;
  logic accumulate_stat_write;
  logic [8:0] accumulate_stat_address;

  iqc_cluster_accumulate u_accumulate (
    .clk(clk),
    .rst_n(rst_n),
    .start(accumulate_start),
    .first(accumulate_first),
    .stat_shift(stat_shift),
    .running(accumulate_running),
    .done(accumulate_finished),
    .bank_read(accumulate_bank_read),
    .bank_select(accumulate_bank_select),
    .bank_address(accumulate_bank_address),
    .load(accumulate_load),
    .load_source(accumulate_load_source),
    .load_destination(accumulate_load_destination),
    .cmac_issue(accumulate_cmac_issue),
    .cmac_mode(accumulate_cmac_mode),
    .cmac_a(accumulate_cmac_a),
    .cmac_b(accumulate_cmac_b),
    .cmac_shift(accumulate_cmac_shift),
    .cmac_accumulate(accumulate_cmac_accumulate),
    .addend_field(accumulate_addend_field),
    .stat_read(accumulate_stat_read),
    .stat_write(accumulate_stat_write),
    .stat_address(accumulate_stat_address)
  );

  logic solve_running;
  logic solve_finished;
  logic cadd_negative;
  logic cadd_above_minus_three;
  logic solve_stat_read;
  logic [8:0] solve_stat_address;
  logic solve_load;
  logic [3:0] solve_load_source;
  logic [3:0] solve_load_destination;
  logic solve_cmac_issue;
  logic [1:0] solve_cmac_mode;
  logic solve_cmac_exponent;
  logic [6:0] solve_cmac_shift;
  logic [3:0] solve_cmac_a;
  logic [3:0] solve_cmac_b;
  logic [3:0] solve_cmac_destination;
  logic solve_cadd_issue;
  logic [1:0] solve_cadd_operation;
  logic [3:0] solve_cadd_a;
  logic [3:0] solve_cadd_b;
  logic [3:0] solve_cadd_destination;
  logic solve_recip_issue;
  logic [3:0] solve_recip_entry;
  logic [3:0] solve_recip_destination;
  logic solve_store;
  logic solve_store_select;
  logic [8:0] solve_store_address;
  logic solve_store_zero;

  iqc_cluster_solve u_solve (
    .clk(clk),
    .rst_n(rst_n),
    .start(solve_start),
    .stat_shift(stat_shift),
    .shifted_stages(shifted_stages),
    .cadd_negative(cadd_negative),
    .cadd_above_minus_three(cadd_above_minus_three),
    .done(solve_finished),
    .ill_pairs(ill_pairs),
    .ill_pairs_valid(ill_pairs_valid),
    .running(solve_running),
    .stat_read(solve_stat_read),
    .stat_address(solve_stat_address),
    .load(solve_load),
    .load_source(solve_load_source),
    .load_destination(solve_load_destination),
    .cmac_issue(solve_cmac_issue),
    .cmac_mode(solve_cmac_mode),
    .cmac_exponent(solve_cmac_exponent),
    .cmac_shift(solve_cmac_shift),
    .cmac_a(solve_cmac_a),
    .cmac_b(solve_cmac_b),
    .cmac_destination(solve_cmac_destination),
    .cadd_issue(solve_cadd_issue),
    .cadd_operation(solve_cadd_operation),
    .cadd_a(solve_cadd_a),
    .cadd_b(solve_cadd_b),
    .cadd_destination(solve_cadd_destination),
    .recip_issue(solve_recip_issue),
    .recip_entry(solve_recip_entry),
    .recip_destination(solve_recip_destination),
    .store(solve_store),
    .store_select(solve_store_select),
    .store_address(solve_store_address),
    .store_zero(solve_store_zero)
  );

  logic extract_running;
  logic extract_finished;
  logic extract_bank_read;
  logic extract_bank_select;
  logic [8:0] extract_bank_address;
  logic extract_load;
  logic extract_load_select;
  logic [3:0] extract_load_destination;
  logic extract_store;
  logic [3:0] extract_store_entry;
  logic [4:0] extract_store_index;

  iqc_cluster_extract u_extract (
    .clk(clk),
    .rst_n(rst_n),
    .start(extract_start),
    .done(extract_finished),
    .running(extract_running),
    .bank_read(extract_bank_read),
    .bank_select(extract_bank_select),
    .bank_address(extract_bank_address),
    .load(extract_load),
    .load_select(extract_load_select),
    .load_destination(extract_load_destination),
    .store(extract_store),
    .store_entry(extract_store_entry),
    .store_index(extract_store_index)
  );

  // next micro-operation
  logic next_bank_read;
  logic [1:0] next_bank_select;
  logic [8:0] next_bank_address;
  logic next_stat_read;
  logic next_stat_write;
  logic [8:0] next_stat_address;
  logic next_load;
  logic [3:0] next_load_source;
  logic [3:0] next_load_destination;
  logic next_cmac;
  logic [1:0] next_cmac_mode;
  logic next_cmac_exponent;
  logic [6:0] next_cmac_shift;
  logic next_cmac_accumulate;
  logic next_cmac_write;
  logic [3:0] next_cmac_a;
  logic [3:0] next_cmac_b;
  logic [3:0] next_cmac_destination;
  logic next_cadd;
  logic [1:0] next_cadd_operation;
  logic [3:0] next_cadd_a;
  logic [3:0] next_cadd_b;
  logic [3:0] next_cadd_destination;
  logic next_recip;
  logic [3:0] next_recip_entry;
  logic [3:0] next_recip_destination;
  logic next_store;
  logic next_store_tap;
  logic next_store_select;
  logic [8:0] next_store_address;
  logic next_store_zero;

  always_comb begin
    next_bank_read = accumulate_bank_read;
    next_bank_select = accumulate_bank_select;
    next_bank_address = accumulate_bank_address;
    next_stat_read = accumulate_stat_read;
    next_stat_write = accumulate_stat_write;
    next_stat_address = accumulate_stat_address;
    next_load = accumulate_load;
    next_load_source = accumulate_load_source;
    next_load_destination = accumulate_load_destination;
    next_cmac = accumulate_cmac_issue;
    next_cmac_mode = accumulate_cmac_mode;
    next_cmac_exponent = 1'b0;
    next_cmac_shift = accumulate_cmac_shift;
    next_cmac_accumulate = accumulate_cmac_accumulate;
    next_cmac_write = 1'b0;
    next_cmac_a = accumulate_cmac_a;
    next_cmac_b = accumulate_cmac_b;
    next_cmac_destination = 4'd0;
    next_cadd = 1'b0;
    next_cadd_operation = 2'd0;
    next_cadd_a = 4'd0;
    next_cadd_b = 4'd0;
    next_cadd_destination = 4'd0;
    next_recip = 1'b0;
    next_recip_entry = 4'd0;
    next_recip_destination = 4'd0;
    next_store = 1'b0;
    next_store_tap = 1'b0;
    next_store_select = 1'b0;
    next_store_address = 9'd0;
    next_store_zero = 1'b0;

    if (solve_running) begin
      next_bank_read = 1'b0;
      next_stat_read = solve_stat_read;
      next_stat_write = 1'b0;
      next_stat_address = solve_stat_address;
      next_load = solve_load;
      next_load_source = solve_load_source;
      next_load_destination = solve_load_destination;
      next_cmac = solve_cmac_issue;
      next_cmac_mode = solve_cmac_mode;
      next_cmac_exponent = solve_cmac_exponent;
      next_cmac_shift = solve_cmac_shift;
      next_cmac_accumulate = 1'b0;
      next_cmac_write = 1'b1;
      next_cmac_a = solve_cmac_a;
      next_cmac_b = solve_cmac_b;
      next_cmac_destination = solve_cmac_destination;
      next_cadd = solve_cadd_issue;
      next_cadd_operation = solve_cadd_operation;
      next_cadd_a = solve_cadd_a;
      next_cadd_b = solve_cadd_b;
      next_cadd_destination = solve_cadd_destination;
      next_recip = solve_recip_issue;
      next_recip_entry = solve_recip_entry;
      next_recip_destination = solve_recip_destination;
      next_store = solve_store;
      next_store_select = solve_store_select;
      next_store_address = solve_store_address;
      next_store_zero = solve_store_zero;
    end

    if (extract_running) begin
      next_bank_read = extract_bank_read;
      next_bank_select = {1'b0, extract_bank_select};
      next_bank_address = extract_bank_address;
      next_stat_read = 1'b0;
      next_stat_write = 1'b0;
      next_load = extract_load;
      next_load_source = {3'b000, extract_load_select};
      next_load_destination = extract_load_destination;
      next_cmac = 1'b0;
      next_cadd_b = extract_store_entry;
      next_store = extract_store;
      next_store_tap = 1'b1;
      next_store_address = {4'd0, extract_store_index};
    end
  end

  // issue stage, aligned with the register-file request
  logic issue_load;
  logic [3:0] issue_load_source;
  logic [3:0] issue_load_destination;
  logic issue_cmac;
  logic [1:0] issue_cmac_mode;
  logic issue_cmac_exponent;
  logic [6:0] issue_cmac_shift;
  logic issue_cmac_accumulate;
  logic issue_cmac_write;
  logic [3:0] issue_cmac_destination;
  logic issue_cadd;
  logic [1:0] issue_cadd_operation;
  logic [3:0] issue_cadd_destination;
  logic issue_recip;
  logic [3:0] issue_recip_destination;
  logic issue_store;
  logic issue_store_tap;
  logic issue_store_select;
  logic [8:0] issue_store_address;
  logic issue_store_zero;
  logic [2:0] issue_addend_field;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_load <= 1'b0;
      issue_cmac <= 1'b0;
      issue_cadd <= 1'b0;
      issue_recip <= 1'b0;
      issue_store <= 1'b0;
    end else begin
      issue_load <= next_load;
      issue_cmac <= next_cmac;
      issue_cadd <= next_cadd;
      issue_recip <= next_recip;
      issue_store <= next_store;
    end
  end

  always_ff @(posedge clk) begin
    issue_load_source <= next_load_source;
    issue_load_destination <= next_load_destination;
    issue_cmac_mode <= next_cmac_mode;
    issue_cmac_exponent <= next_cmac_exponent;
    issue_cmac_shift <= next_cmac_shift;
    issue_cmac_accumulate <= next_cmac_accumulate;
    issue_cmac_write <= next_cmac_write;
    issue_cmac_destination <= next_cmac_destination;
    issue_cadd_operation <= next_cadd_operation;
    issue_cadd_destination <= next_cadd_destination;
    issue_recip_destination <= next_recip_destination;
    issue_store_tap <= next_store_tap;
    issue_store_select <= next_store_select;
    issue_store_address <= next_store_address;
    issue_store_zero <= next_store_zero;
    issue_addend_field <= accumulate_addend_field;
  end

  // operand stage, aligned with the register-file read
  logic operand_cadd;
  logic [1:0] operand_cadd_operation;
  logic [3:0] operand_cadd_destination;
  logic operand_recip;
  logic [3:0] operand_recip_destination;
  logic operand_store;
  logic operand_store_tap;
  logic operand_store_select;
  logic [8:0] operand_store_address;
  logic operand_store_zero;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_cadd <= 1'b0;
      operand_recip <= 1'b0;
      operand_store <= 1'b0;
    end else begin
      operand_cadd <= issue_cadd;
      operand_recip <= issue_recip;
      operand_store <= issue_store;
    end
  end

  always_ff @(posedge clk) begin
    operand_cadd_operation <= issue_cadd_operation;
    operand_cadd_destination <= issue_cadd_destination;
    operand_recip_destination <= issue_recip_destination;
    operand_store_tap <= issue_store_tap;
    operand_store_select <= issue_store_select;
    operand_store_address <= issue_store_address;
    operand_store_zero <= issue_store_zero;
  end

  // statistics word as read
  logic [255:0] stat_word;

  assign stat_word = {stat3_read_data, stat2_read_data, stat1_read_data, stat0_read_data};

  // loads through the cmac write port
  function automatic logic [35:0] widen(input logic [31:0] word);
    widen = {{2{word[31]}}, word[31:16], {2{word[15]}}, word[15:0]};
  endfunction

  logic load_clk;
  logic [35:0] load_value;
  logic load_valid;
  logic [3:0] load_destination;
  logic [35:0] load_data;

  always_comb begin
    case (issue_load_source)
      4'd0: load_value = widen(ref0_read_data);
      4'd1: load_value = widen(ref1_read_data);
      4'd2: load_value = widen(fb0_read_data);
      4'd3: load_value = widen(fb1_read_data);
      4'd4: load_value = stat_word[35:0];
      4'd5: load_value = stat_word[71:36];
      4'd6: load_value = stat_word[107:72];
      4'd7: load_value = stat_word[143:108];
      4'd8: load_value = stat_word[179:144];
      4'd9: load_value = stat_word[215:180];
      4'd10: load_value = stat_word[251:216];
      SOURCE_HALF: load_value = {18'd32768, 18'd0};
      default: load_value = {9'd0, fold_total, 18'd0};
    endcase
  end

  iqc_clock_gate u_load_gate (
    .clk(clk),
    .enable(issue_load),
    .test_enable(scan_en),
    .gated_clk(load_clk)
  );

  always_ff @(posedge load_clk) begin
    load_data <= load_value;
    load_destination <= issue_load_destination;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_valid <= 1'b0;
    end else begin
      load_valid <= issue_load;
    end
  end

  // accumulator operand from the statistics word
  logic [35:0] addend;

  always_comb begin
    case (issue_addend_field)
      3'd0: addend = {stat_word[35:18], stat_word[71:54]};
      3'd1: addend = stat_word[107:72];
      3'd2: addend = stat_word[143:108];
      3'd3: addend = stat_word[179:144];
      3'd4: addend = stat_word[215:180];
      default: addend = stat_word[251:216];
    endcase
  end

  // units and register file
  logic [5:0][ENTRY_BITS-1:0] request_address;
  logic [5:0][35:0] read_data;
  logic [2:0] write_enable;
  logic [2:0][ENTRY_BITS-1:0] write_address;
  logic [2:0][35:0] write_data;
  logic [2:0] next_write_enable;
  logic [2:0][ENTRY_BITS-1:0] next_write_address;
  logic cmac_next_valid;
  logic cmac_next_write;
  logic [ENTRY_BITS-1:0] cmac_next_destination;
  logic cmac_valid;
  logic cmac_write;
  logic [ENTRY_BITS-1:0] cmac_destination;
  logic [35:0] cmac_result;
  logic cadd_valid;
  logic [ENTRY_BITS-1:0] cadd_destination;
  logic [35:0] cadd_result;
  logic recip_next_valid;
  logic recip_valid;
  logic [ENTRY_BITS-1:0] recip_destination;
  logic [35:0] recip_result;

  // the accumulator operand never comes from the register file, so port c stays on entry 0
  assign request_address[0] = ENTRY_BITS'(next_cmac_a);
  assign request_address[1] = ENTRY_BITS'(next_cmac_b);
  assign request_address[2] = '0;
  assign request_address[3] = ENTRY_BITS'(next_cadd_a);
  assign request_address[4] = ENTRY_BITS'(next_cadd_b);
  assign request_address[5] = ENTRY_BITS'(next_recip_entry);

  assign write_enable[0] = load_valid || (cmac_valid && cmac_write);
  assign write_address[0] = load_valid ? ENTRY_BITS'(load_destination) : cmac_destination;
  assign write_data[0] = load_valid ? load_data : cmac_result;
  assign write_enable[1] = cadd_valid;
  assign write_address[1] = cadd_destination;
  assign write_data[1] = cadd_result;
  assign write_enable[2] = recip_valid;
  assign write_address[2] = recip_destination;
  assign write_data[2] = recip_result;

  assign next_write_enable[0] = issue_load || (cmac_next_valid && cmac_next_write);
  assign next_write_address[0] = issue_load ? ENTRY_BITS'(issue_load_destination) : cmac_next_destination;
  assign next_write_enable[1] = operand_cadd;
  assign next_write_address[1] = ENTRY_BITS'(operand_cadd_destination);
  assign next_write_enable[2] = recip_next_valid;
  assign next_write_address[2] = recip_destination;

  iqc_regfile #(
    .RF_ENTRIES(RF_ENTRIES)
  ) u_regfile (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .request(accumulate_running || solve_running || extract_running),
    .request_address(request_address),
    .read_data(read_data),
    .write_enable(write_enable),
    .write_address(write_address),
    .write_data(write_data),
    .next_write_enable(next_write_enable),
    .next_write_address(next_write_address)
  );

  iqc_cmac #(
    .ENTRY_BITS(ENTRY_BITS)
  ) u_cmac (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .issue(issue_cmac),
    .mode(issue_cmac_mode),
    .exponent_shift(issue_cmac_exponent),
    .shift(issue_cmac_shift),
    .accumulate(issue_cmac_accumulate),
    .write(issue_cmac_write),
    .destination(ENTRY_BITS'(issue_cmac_destination)),
    .operand_a(read_data[0]),
    .operand_b(read_data[1]),
    .addend(addend),
    .next_valid(cmac_next_valid),
    .next_write(cmac_next_write),
    .next_destination(cmac_next_destination),
    .result_valid(cmac_valid),
    .result_write(cmac_write),
    .result_destination(cmac_destination),
    .result(cmac_result)
  );

  iqc_cadd #(
    .ENTRY_BITS(ENTRY_BITS)
  ) u_cadd (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .issue(operand_cadd),
    .operation(operand_cadd_operation),
    .destination(ENTRY_BITS'(operand_cadd_destination)),
    .operand_a(read_data[3]),
    .operand_b(read_data[4]),
    .result_valid(cadd_valid),
    .result_destination(cadd_destination),
    .result(cadd_result)
  );

  assign cadd_negative = cadd_result[35];
  assign cadd_above_minus_three = !cadd_result[35] || &cadd_result[35:19];

  iqc_recip #(
    .ENTRY_BITS(ENTRY_BITS)
  ) u_recip (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .issue(operand_recip),
    .destination(ENTRY_BITS'(operand_recip_destination)),
    .operand(read_data[5]),
    .next_valid(recip_next_valid),
    .result_valid(recip_valid),
    .result_destination(recip_destination),
    .result(recip_result)
  );

  // sums back to the statistics word in issue order
  logic sums_clk;
  logic [5:0][35:0] sums;

  iqc_clock_gate u_sums_gate (
    .clk(clk),
    .enable(accumulate_running),
    .test_enable(scan_en),
    .gated_clk(sums_clk)
  );

  always_ff @(posedge sums_clk) begin
    sums <= {cmac_result, sums[5:1]};
  end

  // stores through the second cadd read port
  function automatic logic [15:0] sat16(input logic [17:0] value);
    if (value[17:15] == 3'b000 || value[17:15] == 3'b111) begin
      sat16 = value[15:0];
    end else begin
      sat16 = value[17] ? 16'h8000 : 16'h7fff;
    end
  endfunction

  logic store_clk;
  logic [31:0] store_data;

  iqc_clock_gate u_store_gate (
    .clk(clk),
    .enable(operand_store),
    .test_enable(scan_en),
    .gated_clk(store_clk)
  );

  always_ff @(posedge store_clk) begin
    if (operand_store_zero) begin
      store_data <= 32'd0;
    end else begin
      store_data <= {sat16(read_data[4][35:18]), sat16(read_data[4][17:0])};
    end
  end

  // memory and tap requests
  logic [3:0] bank_enable;
  logic bank_write;
  logic [8:0] bank_address;
  logic stat_enable;
  logic stat_write;
  logic [8:0] stat_address;
  logic bank_store;

  assign bank_store = operand_store && !operand_store_tap;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_enable <= 4'd0;
      bank_write <= 1'b0;
      stat_enable <= 1'b0;
      stat_write <= 1'b0;
      tap_write <= 1'b0;
      accumulate_done <= 1'b0;
      solve_done <= 1'b0;
      extract_done <= 1'b0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        bank_enable[b] <= (next_bank_read && next_bank_select == 2'(b))
                       || (bank_store && {1'b0, operand_store_select} == 2'(b));
      end
      bank_write <= bank_store;
      stat_enable <= next_stat_read || next_stat_write;
      stat_write <= next_stat_write;
      tap_write <= operand_store && operand_store_tap;
      accumulate_done <= accumulate_finished;
      solve_done <= solve_finished;
      extract_done <= extract_finished;
    end
  end

  always_ff @(posedge clk) begin
    bank_address <= bank_store ? operand_store_address : next_bank_address;
    stat_address <= next_stat_address;
    tap_index <= operand_store_address[4:0];
  end

  assign ref0_enable = bank_enable[0];
  assign ref1_enable = bank_enable[1];
  assign fb0_enable = bank_enable[2];
  assign fb1_enable = bank_enable[3];
  assign ref0_write = bank_write;
  assign ref1_write = bank_write;
  assign fb0_write = 1'b0;
  assign fb1_write = 1'b0;
  assign ref0_address = bank_address;
  assign ref1_address = bank_address;
  assign fb0_address = bank_address;
  assign fb1_address = bank_address;
  assign ref0_write_data = store_data;
  assign ref1_write_data = store_data;
  assign fb0_write_data = 32'd0;
  assign fb1_write_data = 32'd0;
  assign tap_data = store_data;

  // a and b sums hold zero imaginary parts
  logic [255:0] stat_update;

  assign stat_update = {4'd0, sums[5], sums[4], sums[3], sums[2], sums[1],
                        sums[0][17:0], 18'd0, sums[0][35:18], 18'd0};

  assign stat0_enable = stat_enable;
  assign stat1_enable = stat_enable;
  assign stat2_enable = stat_enable;
  assign stat3_enable = stat_enable;
  assign stat0_write = stat_write;
  assign stat1_write = stat_write;
  assign stat2_write = stat_write;
  assign stat3_write = stat_write;
  assign stat0_address = stat_address;
  assign stat1_address = stat_address;
  assign stat2_address = stat_address;
  assign stat3_address = stat_address;
  assign stat0_write_data = stat_update[63:0];
  assign stat1_write_data = stat_update[127:64];
  assign stat2_write_data = stat_update[191:128];
  assign stat3_write_data = stat_update[255:192];

endmodule
