module table_proof
  import mre_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic ingress_valid,
  input  logic [DESC_W-1:0] ingress_desc,
  input  logic in_ready,

  input  logic access_request,
  input  logic access_write,
  input  logic [GROUP_W-1:0] access_group,
  input  logic [ENGINE_PORTS-1:0] access_data,
  output logic access_done,

  output logic [BANKS-1:0] lookup_frees,
  output logic [BANKS-1:0] member_frees,

  output logic member_valid,
  output logic [DESC_W-1:0] member_desc,
  output logic [ENGINE_PORTS-1:0] member_word,

  output logic probe_enable,
  output logic probe_write,
  output logic [7:0] probe_row,
  output logic [4*ENGINE_PORTS-1:0] probe_wdata,
  input  logic [4*ENGINE_PORTS-1:0] probe_rdata,
  output logic [1:0] probe_state,
  output logic probe_lookup_valid,
  output logic [DESC_W-1:0] probe_lookup_desc
);

  typedef enum logic [1:0] {
    IDLE,
    READ,
    DATA,
    DONE
  } access_state_t;

  access_state_t state;

  logic lookup_valid;
  logic [DESC_W-1:0] lookup_desc;

  logic table_enable;
  logic table_write;
  logic [7:0] table_row;
  logic [4*ENGINE_PORTS-1:0] table_write_row;
  logic [4*ENGINE_PORTS-1:0] table_read_row;
  logic [1:0] word_select;

  // A register access starts once in_ready is low and the ingress register is
  // empty, and in_ready stays low until it ends, so no lookup meets it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (access_request && !in_ready && !ingress_valid) begin
            state <= READ;
          end
        end
        READ: state <= DATA;
        DATA: state <= DONE;
        default: state <= IDLE;
      endcase
    end
  end

  assign access_done = state == DONE;

  // group table
  assign table_enable = ingress_valid || state == READ || (state == DATA && access_write);
  assign table_write = state == DATA && access_write;
  assign table_row = (state == READ || state == DATA) ? access_group[GROUP_W-1:2]
                                                      : ingress_desc[GROUP_LSB+GROUP_W-1:GROUP_LSB+2];

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      if (access_group[1:0] == 2'(w)) begin
        table_write_row[ENGINE_PORTS*w +: ENGINE_PORTS] = access_data;
      end else begin
        table_write_row[ENGINE_PORTS*w +: ENGINE_PORTS] = table_read_row[ENGINE_PORTS*w +: ENGINE_PORTS];
      end
    end
  end

  assign probe_enable = table_enable;
  assign probe_write = table_write;
  assign probe_row = table_row;
  assign probe_wdata = table_write_row;
  assign table_read_row = probe_rdata;
  assign probe_state = state;
  assign probe_lookup_valid = lookup_valid;
  assign probe_lookup_desc = lookup_desc;

  // lookup stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
      member_valid <= 1'b0;
    end else begin
      lookup_valid <= ingress_valid;
      member_valid <= lookup_valid;
    end
  end

  // member register
  assign word_select = state == DATA ? access_group[1:0] : lookup_desc[GROUP_LSB+1:GROUP_LSB];

  always_ff @(posedge clk) begin
    lookup_desc <= ingress_desc;
    member_desc <= lookup_desc;
    member_word <= table_read_row[ENGINE_PORTS*word_select +: ENGINE_PORTS];
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      lookup_frees[b] = lookup_valid && lookup_desc[1:0] == 2'(b);
      member_frees[b] = member_valid && member_desc[1:0] == 2'(b) && member_word == '0;
    end
  end

endmodule
