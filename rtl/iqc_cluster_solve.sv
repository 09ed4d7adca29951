module iqc_cluster_solve (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       start,
  input  logic [5:0] stat_shift,
  input  logic [3:0] shifted_stages,

  // sign of the cadd result in the cycle it is written, and whether its real
  // part is -2 or more
  input  logic       cadd_negative,
  input  logic       cadd_above_minus_three,

  output logic       done,
  output logic [9:0] ill_pairs,
  output logic       ill_pairs_valid,

  // next-cycle micro-operations
  output logic       running,
  output logic       stat_read,
  output logic [8:0] stat_address,
  output logic       load,
  output logic [3:0] load_source,
  output logic [3:0] load_destination,
  output logic       cmac_issue,
  output logic [1:0] cmac_mode,
  output logic       cmac_exponent,
  output logic [6:0] cmac_shift,
  output logic [3:0] cmac_a,
  output logic [3:0] cmac_b,
  output logic [3:0] cmac_destination,
  output logic       cadd_issue,
  output logic [1:0] cadd_operation,
  output logic [3:0] cadd_a,
  output logic [3:0] cadd_b,
  output logic [3:0] cadd_destination,
  output logic       recip_issue,
  output logic [3:0] recip_entry,
  output logic [3:0] recip_destination,
  output logic       store,
  output logic       store_select,
  output logic [8:0] store_address,
  output logic       store_zero
);

  localparam logic [1:0] MUL = 2'd0;
  localparam logic [1:0] MULC = 2'd1;
  localparam logic [1:0] MAG2 = 2'd2;
  localparam logic [1:0] ADD = 2'd0;
  localparam logic [1:0] SUB = 2'd1;
  localparam logic [1:0] NEG = 2'd3;
  localparam logic [3:0] SOURCE_SUM = 4'd4;
  localparam logic [3:0] SOURCE_FOLDS = 4'd12;
  localparam logic [6:0] LAST_STEP = 7'd84;
  localparam logic [6:0] Q15 = 7'd15;
  localparam logic [6:0] RECIPROCAL_OFFSET = -7'sd15;
  localparam logic [6:0] RESIDUE_OFFSET = -7'sd16;

  // Register-file entries, reused as the pair proceeds. A pair needs 0 to 10
  // and entry 11 keeps the dc offset from pair 0 to the tap extraction, so the
  // schedule fits any file of 12 entries or more.
  localparam logic [3:0] A = 4'd0;
  localparam logic [3:0] B = 4'd1;
  localparam logic [3:0] C = 4'd2;
  localparam logic [3:0] P = 4'd3;
  localparam logic [3:0] Q = 4'd4;
  localparam logic [3:0] S = 4'd5;
  localparam logic [3:0] T = 4'd6;

  // normalization and conditioning
  localparam logic [3:0] SUM_AB = 4'd7;
  localparam logic [3:0] INVERSE_AB = 4'd7;
  localparam logic [3:0] POWER = 4'd8;
  localparam logic [3:0] AB = 4'd7;
  localparam logic [3:0] C_SQUARED = 4'd8;
  localparam logic [3:0] AB_SIXTY_FOURTH = 4'd8;
  localparam logic [3:0] DET = 4'd7;
  localparam logic [3:0] MARGIN = 4'd8;
  localparam logic [3:0] INVERSE_DET = 4'd8;

  // rounding-residue bound: the fold count, the bound 2N 2**15 / u, and the
  // bound less the determinant
  localparam logic [3:0] FOLDS = 4'd9;
  localparam logic [3:0] RESIDUE = 4'd9;
  localparam logic [3:0] RESIDUE_MARGIN = 4'd9;

  // cross products, in the places of normalized sums already consumed
  localparam logic [3:0] CP = 4'd10;
  localparam logic [3:0] AQ = 4'd3;
  localparam logic [3:0] BP = 4'd4;
  localparam logic [3:0] QC = 4'd7;
  localparam logic [3:0] CS = 4'd10;
  localparam logic [3:0] BT = 4'd3;
  localparam logic [3:0] AS = 4'd4;
  localparam logic [3:0] TC = 4'd7;
  localparam logic [3:0] NUMERATOR_K = 4'd0;
  localparam logic [3:0] DENOMINATOR_K = 4'd1;
  localparam logic [3:0] NUMERATOR_M = 4'd2;
  localparam logic [3:0] DENOMINATOR_M = 4'd3;

  // bin solutions
  localparam logic [3:0] G_K = 4'd0;
  localparam logic [3:0] H_K = 4'd1;
  localparam logic [3:0] G_M = 4'd2;
  localparam logic [3:0] H_M = 4'd3;
  localparam logic [3:0] H_SQUARED_K = 4'd4;
  localparam logic [3:0] GH_K = 4'd5;
  localparam logic [3:0] H_SQUARED_M = 4'd6;
  localparam logic [3:0] GH_M = 4'd7;
  localparam logic [3:0] INVERSE_H_K = 4'd8;
  localparam logic [3:0] INVERSE_H_M = 4'd9;
  localparam logic [3:0] W_K = 4'd8;
  localparam logic [3:0] W_M = 4'd9;

  // pair 0 only
  localparam logic [3:0] LO = 4'd10;
  localparam logic [3:0] DC = 4'd11;

  // step and pair counters
  logic [6:0] step;
  logic [8:0] pair;
  logic last_pair_step;

  assign last_pair_step = step == LAST_STEP;
  assign done = running && last_pair_step && pair == 9'd511;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      step <= 7'd0;
      pair <= 9'd0;
    end else if (start) begin
      running <= 1'b1;
      step <= 7'd0;
      pair <= 9'd0;
    end else if (running) begin
      if (done) begin
        running <= 1'b0;
      end
      if (last_pair_step) begin
        step <= 7'd0;
        pair <= pair + 9'd1;
      end else begin
        step <= step + 7'd1;
      end
    end
  end

  // conditioning test and ill-pair count
  logic capture_floor;
  logic capture_margin;
  logic capture_residue;
  logic count_pair;
  logic ill;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ill <= 1'b0;
      ill_pairs <= 10'd0;
      ill_pairs_valid <= 1'b0;
    end else begin
      if (capture_floor) begin
        ill <= !cadd_negative;
      end else if (capture_margin) begin
        ill <= ill || !cadd_negative;
      end else if (capture_residue) begin
        ill <= ill || cadd_above_minus_three;
      end
      if (start) begin
        ill_pairs <= 10'd0;
      end else if (count_pair && ill) begin
        ill_pairs <= ill_pairs + 10'd1;
      end
      ill_pairs_valid <= done;
    end
  end

  // mirror bin and the shift of the lo estimate
  logic pair_zero;
  logic [9:0] bin_k;
  logic [9:0] bin_m;
  logic [6:0] lo_offset;

  assign pair_zero = pair == 9'd0;
  assign bin_k = {1'b0, pair};
  assign bin_m = pair_zero ? 10'd512 : 10'd0 - bin_k;
  assign lo_offset = 7'd25 - {1'b0, stat_shift} - {3'b000, shifted_stages};

  // sign tests when the cadd results of floor, f and g are written
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_floor <= 1'b0;
      capture_margin <= 1'b0;
      capture_residue <= 1'b0;
      count_pair <= 1'b0;
    end else begin
      capture_floor <= running && step == 7'd18;
      capture_margin <= running && step == 7'd35;
      capture_residue <= running && step == 7'd37;
      count_pair <= running && step == 7'd38 && !pair_zero;
    end
  end

  // per-pair schedule

  always_comb begin
    stat_read = 1'b0;
    stat_address = pair;
    load = 1'b0;
    load_source = 4'd0;
    load_destination = 4'd0;
    cmac_issue = 1'b0;
    cmac_mode = MUL;
    cmac_exponent = 1'b0;
    cmac_shift = Q15;
    cmac_a = 4'd0;
    cmac_b = 4'd0;
    cmac_destination = 4'd0;
    cadd_issue = 1'b0;
    cadd_operation = ADD;
    cadd_a = 4'd0;
    cadd_b = 4'd0;
    cadd_destination = 4'd0;
    recip_issue = 1'b0;
    recip_entry = 4'd0;
    recip_destination = 4'd0;
    store = 1'b0;
    store_select = ^bin_k;
    store_address = bin_k[9:1];
    store_zero = ill || pair_zero;

    if (running) begin
      case (step)
        // statistics word in
        7'd0: begin
          stat_read = 1'b1;
        end
        7'd2, 7'd3, 7'd5, 7'd7, 7'd8: begin
          load = 1'b1;
          load_source = SOURCE_SUM + 4'(step - 7'd2);
          load_destination = 4'(step - 7'd2);
        end
        7'd4: begin
          load = 1'b1;
          load_source = SOURCE_SUM + 4'd2;
          load_destination = C;
          cadd_issue = 1'b1;
          cadd_a = A;
          cadd_b = B;
          cadd_destination = SUM_AB;
        end
        7'd6: begin
          load = 1'b1;
          load_source = SOURCE_SUM + 4'd4;
          load_destination = Q;
          recip_issue = 1'b1;
          recip_entry = SUM_AB;
          recip_destination = INVERSE_AB;
        end

        // power of the raw sums, and the fold count of pair 0
        7'd10: begin
          cmac_issue = 1'b1;
          cmac_shift = 7'd16;
          cmac_a = A;
          cmac_b = B;
          cmac_destination = POWER;
          load = pair_zero;
          load_source = SOURCE_FOLDS;
          load_destination = DC;
        end

        // fold count for the residue bound
        7'd12: begin
          load = 1'b1;
          load_source = SOURCE_FOLDS;
          load_destination = FOLDS;
        end

        // normalization
        7'd16, 7'd17, 7'd18, 7'd19, 7'd20, 7'd21, 7'd22: begin
          cmac_issue = 1'b1;
          cmac_exponent = 1'b1;
          cmac_shift = RECIPROCAL_OFFSET;
          cmac_a = 4'(step - 7'd16);
          cmac_b = INVERSE_AB;
          cmac_destination = 4'(step - 7'd16);
          cadd_issue = step == 7'd16;
          cadd_operation = NEG;
          cadd_a = POWER;
          cadd_destination = POWER;
          recip_issue = pair_zero && step == 7'd16;
          recip_entry = DC;
          recip_destination = DC;
        end

        // residue bound, while INVERSE_AB still holds {Mu, Eu}
        7'd23: begin
          cmac_issue = 1'b1;
          cmac_exponent = 1'b1;
          cmac_shift = RESIDUE_OFFSET;
          cmac_a = FOLDS;
          cmac_b = INVERSE_AB;
          cmac_destination = RESIDUE;
        end

        // conditioning
        7'd24: begin
          cmac_issue = 1'b1;
          cmac_a = A;
          cmac_b = B;
          cmac_destination = AB;
        end
        7'd25: begin
          cmac_issue = 1'b1;
          cmac_mode = MAG2;
          cmac_a = C;
          cmac_b = C;
          cmac_destination = C_SQUARED;
        end
        7'd26: begin
          cmac_issue = 1'b1;
          cmac_shift = 7'd21;
          cmac_a = A;
          cmac_b = B;
          cmac_destination = AB_SIXTY_FOURTH;
        end

        // cross products of both bins
        7'd27: begin
          cmac_issue = 1'b1;
          cmac_a = C;
          cmac_b = P;
          cmac_destination = CP;
        end
        7'd28: begin
          cmac_issue = 1'b1;
          cmac_a = A;
          cmac_b = Q;
          cmac_destination = AQ;
        end
        7'd29: begin
          cmac_issue = 1'b1;
          cmac_a = B;
          cmac_b = P;
          cmac_destination = BP;
        end
        7'd30: begin
          cmac_issue = 1'b1;
          cmac_mode = MULC;
          cmac_a = Q;
          cmac_b = C;
          cmac_destination = QC;
        end
        7'd31: begin
          cmac_issue = 1'b1;
          cmac_a = C;
          cmac_b = S;
          cmac_destination = CS;
          cadd_issue = 1'b1;
          cadd_operation = SUB;
          cadd_a = AB;
          cadd_b = C_SQUARED;
          cadd_destination = DET;
        end
        7'd32: begin
          cmac_issue = 1'b1;
          cmac_a = B;
          cmac_b = T;
          cmac_destination = BT;
        end
        7'd33: begin
          cmac_issue = 1'b1;
          cmac_a = A;
          cmac_b = S;
          cmac_destination = AS;
          cadd_issue = 1'b1;
          cadd_operation = SUB;
          cadd_a = AB_SIXTY_FOURTH;
          cadd_b = DET;
          cadd_destination = MARGIN;
          recip_issue = 1'b1;
          recip_entry = DET;
          recip_destination = INVERSE_DET;
        end
        7'd34: begin
          cmac_issue = 1'b1;
          cmac_mode = MULC;
          cmac_a = T;
          cmac_b = C;
          cmac_destination = TC;
          cadd_issue = 1'b1;
          cadd_operation = SUB;
          cadd_a = CP;
          cadd_b = AQ;
          cadd_destination = NUMERATOR_K;
        end
        7'd35: begin
          cadd_issue = 1'b1;
          cadd_operation = SUB;
          cadd_a = RESIDUE;
          cadd_b = DET;
          cadd_destination = RESIDUE_MARGIN;
        end

        // numerators and denominators
        7'd36: begin
          cadd_issue = 1'b1;
          cadd_operation = SUB;
          cadd_a = BP;
          cadd_b = QC;
          cadd_destination = DENOMINATOR_K;
        end
        7'd38: begin
          cadd_issue = 1'b1;
          cadd_operation = SUB;
          cadd_a = CS;
          cadd_b = BT;
          cadd_destination = NUMERATOR_M;
        end

        // Dm, then the lo estimate of pair 0. Its load is placed where no cmac
        // result needs the write port.
        7'd40: begin
          cadd_issue = 1'b1;
          cadd_operation = SUB;
          cadd_a = AS;
          cadd_b = TC;
          cadd_destination = DENOMINATOR_M;
          load = pair_zero;
          load_source = SOURCE_SUM + 4'd3;
          load_destination = LO;
        end
        7'd41: begin
          cmac_issue = pair_zero;
          cmac_exponent = 1'b1;
          cmac_shift = lo_offset;
          cmac_a = LO;
          cmac_b = DC;
          cmac_destination = DC;
        end

        // gains and image coefficients
        7'd43: begin
          cmac_issue = 1'b1;
          cmac_exponent = 1'b1;
          cmac_shift = RECIPROCAL_OFFSET;
          cmac_a = DENOMINATOR_K;
          cmac_b = INVERSE_DET;
          cmac_destination = H_K;
        end
        7'd44: begin
          cmac_issue = 1'b1;
          cmac_exponent = 1'b1;
          cmac_shift = RECIPROCAL_OFFSET;
          cmac_a = NUMERATOR_K;
          cmac_b = INVERSE_DET;
          cmac_destination = G_K;
        end
        7'd45: begin
          cmac_issue = 1'b1;
          cmac_exponent = 1'b1;
          cmac_shift = RECIPROCAL_OFFSET;
          cmac_a = DENOMINATOR_M;
          cmac_b = INVERSE_DET;
          cmac_destination = H_M;
        end
        7'd46: begin
          cmac_issue = 1'b1;
          cmac_exponent = 1'b1;
          cmac_shift = RECIPROCAL_OFFSET;
          cmac_a = NUMERATOR_M;
          cmac_b = INVERSE_DET;
          cmac_destination = G_M;
        end
        7'd47: begin
          cadd_issue = pair_zero;
          cadd_operation = NEG;
          cadd_a = DC;
          cadd_destination = DC;
        end

        // correction bins
        7'd49: begin
          cmac_issue = 1'b1;
          cmac_mode = MAG2;
          cmac_a = H_K;
          cmac_b = H_K;
          cmac_destination = H_SQUARED_K;
        end
        7'd50: begin
          cmac_issue = 1'b1;
          cmac_mode = MULC;
          cmac_a = G_K;
          cmac_b = H_K;
          cmac_destination = GH_K;
        end
        7'd51: begin
          cmac_issue = 1'b1;
          cmac_mode = MAG2;
          cmac_a = H_M;
          cmac_b = H_M;
          cmac_destination = H_SQUARED_M;
        end
        7'd52: begin
          cmac_issue = 1'b1;
          cmac_mode = MULC;
          cmac_a = G_M;
          cmac_b = H_M;
          cmac_destination = GH_M;
        end
        7'd55: begin
          recip_issue = 1'b1;
          recip_entry = H_SQUARED_K;
          recip_destination = INVERSE_H_K;
        end
        7'd65: begin
          cmac_issue = 1'b1;
          cmac_exponent = 1'b1;
          cmac_shift = RECIPROCAL_OFFSET;
          cmac_a = GH_K;
          cmac_b = INVERSE_H_K;
          cmac_destination = W_K;
          recip_issue = 1'b1;
          recip_entry = H_SQUARED_M;
          recip_destination = INVERSE_H_M;
        end
        7'd75: begin
          cmac_issue = 1'b1;
          cmac_exponent = 1'b1;
          cmac_shift = RECIPROCAL_OFFSET;
          cmac_a = GH_M;
          cmac_b = INVERSE_H_M;
          cmac_destination = W_M;
        end

        // stores at natural positions
        7'd71: begin
          store = 1'b1;
          cadd_b = W_K;
        end
        7'd81: begin
          store = 1'b1;
          cadd_b = W_M;
          store_select = ^bin_m;
          store_address = bin_m[9:1];
        end
        default: begin
        end
      endcase
    end
  end

endmodule
