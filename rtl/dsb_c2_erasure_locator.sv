// C2 erasure locator
module dsb_c2_erasure_locator
  import dsb_gf_pkg::*;
#(
  parameter bit UPWARD = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clear,
  input  logic             start,
  input  logic [63:0]      erasures,
  output logic             ready,
  output logic [3:0]       count,
  output logic [10:0][7:0] locator
);

  // Locate row r at alpha^(63-r), or at alpha^-r when the search runs upwards
  localparam logic [7:0] FIRST_POSITION = gf_alpha_pow(UPWARD ? 0 : 63);
  localparam logic [7:0] POSITION_STEP = gf_alpha_pow(-1);

  typedef enum logic [1:0] {
    IDLE,
    SCAN,
    UPDATE,
    READY
  } state_t;

  state_t           state_q;
  logic [6:0]       row_q;
  logic [7:0]       position_q;
  logic [3:0]       count_q;
  logic [3:0]       term_q;
  logic [10:0][7:0] locator_q;

  // Multiply by (1 + X x), one term a cycle from the top down
  logic [7:0] lower_term;
  logic [7:0] updated_term;

  always_comb begin
    lower_term = 8'h00;
    for (int index = 0; index < 10; index++) begin
      if (term_q == 4'(index + 1)) begin
        lower_term = locator_q[index];
      end
    end
  end

  assign updated_term = gf_mul(position_q, lower_term);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= IDLE;
      row_q <= 7'd0;
      position_q <= 8'h00;
      count_q <= 4'd0;
      term_q <= 4'd0;
      locator_q <= '0;
    end else if (clear) begin
      state_q <= IDLE;
    end else if (start) begin
      state_q <= SCAN;
      row_q <= 7'd0;
      position_q <= FIRST_POSITION;
      count_q <= 4'd0;
      term_q <= 4'd0;
      locator_q <= '0;
      locator_q[0] <= 8'h01;
    end else begin
      case (state_q)
        SCAN: begin
          if (row_q == 7'd64) begin
            state_q <= READY;
          end else if (erasures[row_q[5:0]]) begin
            if (count_q == 4'd10) begin
              count_q <= 4'd11;
              state_q <= READY;
            end else begin
              count_q <= count_q + 4'd1;
              term_q <= count_q + 4'd1;
              state_q <= UPDATE;
            end
          end else begin
            row_q <= row_q + 7'd1;
            position_q <= gf_mul(position_q, POSITION_STEP);
          end
        end

        UPDATE: begin
          for (int index = 1; index < 11; index++) begin
            if (term_q == 4'(index)) begin
              locator_q[index] <= locator_q[index] ^ updated_term;
            end
          end
          if (term_q == 4'd1) begin
            state_q <= SCAN;
            row_q <= row_q + 7'd1;
            position_q <= gf_mul(position_q, POSITION_STEP);
          end else begin
            term_q <= term_q - 4'd1;
          end
        end

        default: begin
        end
      endcase
    end
  end

  assign ready = (state_q == READY);
  assign count = count_q;
  assign locator = locator_q;

endmodule
