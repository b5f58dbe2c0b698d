// AHB-Lite slave and register file on the fabric clock.
module fpd_ahb_regs (
  input  logic        clk,
  input  logic        rst,

  // AHB-LITE
  // Byte address bits, SEQ against NONSEQ, the size and reserved data bits are not used.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,

  // CONFIGURATION IMAGE
  output logic [48:0] config_image,
  output logic        config_write,
  input  logic        config_in_flight,
  input  logic        core_reset_seen,

  // STATUS IMAGE
  input  logic [49:0] status_image,
  input  logic        status_new
);

  localparam logic [31:0] ID_VALUE = 32'h4650_4401;

  logic        active;
  logic        write;
  logic [9:0]  word;
  logic        status_known;
  logic [1:0]  comb_offset;
  logic [3:0]  load_shift;
  logic [9:0]  t0;
  logic [4:0]  ret_shift;
  logic [5:0]  pwr_shift;
  logic [4:0]  ref_count;
  logic [2:0]  guard;
  logic [7:0]  factor;
  logic [5:0]  span;
  logic [31:0] read_value;
  logic [49:0] status;

  // ADDRESS PHASE
  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
    end else if (ahb_hready) begin
      active <= ahb_hsel & ahb_htrans[1];
    end
  end

  always_ff @(posedge clk) begin
    if (ahb_hready) begin
      write <= ahb_hwrite;
      word <= ahb_haddr[11:2];
    end
  end

  // REGISTER FILE
  // Every write is a full word, whatever the transfer size.
  assign config_write = active & write;

  always_ff @(posedge clk) begin
    if (rst) begin
      comb_offset <= 2'd0;
      load_shift <= 4'd10;
      t0 <= 10'd0;
      ret_shift <= 5'd12;
      pwr_shift <= 6'd16;
      ref_count <= 5'd8;
      guard <= 3'd2;
      factor <= 8'h50;
      span <= 6'd2;
    end else if (config_write) begin
      case (word)
        10'h001: begin
          comb_offset <= ahb_hwdata[1:0];
        end
        10'h002: begin
          load_shift <= ahb_hwdata[3:0];
        end
        10'h003: begin
          t0 <= ahb_hwdata[9:0];
        end
        10'h004: begin
          ret_shift <= ahb_hwdata[4:0];
          pwr_shift <= ahb_hwdata[13:8];
        end
        10'h005: begin
          ref_count <= ahb_hwdata[4:0];
          guard <= ahb_hwdata[10:8];
          factor <= ahb_hwdata[23:16];
        end
        10'h006: begin
          span <= ahb_hwdata[5:0];
        end
        default: begin
        end
      endcase
    end
  end

  assign config_image = {span, factor, guard, ref_count, pwr_shift, ret_shift, t0, load_shift, comb_offset};

  // STATUS COPY
  // Status reads 0 after a fabric reset until the core has sent its image again.
  always_ff @(posedge clk) begin
    if (rst) begin
      status_known <= 1'b0;
    end else if (status_new) begin
      status_known <= 1'b1;
    end
  end

  assign status = status_known ? status_image : 50'd0;

  // READ DATA
  always_comb begin
    case (word)
      10'h000: read_value = ID_VALUE;
      10'h001: read_value = {30'd0, comb_offset};
      10'h002: read_value = {28'd0, load_shift};
      10'h003: read_value = {22'd0, t0};
      10'h004: read_value = {18'd0, pwr_shift, 3'd0, ret_shift};
      10'h005: read_value = {8'd0, factor, 5'd0, guard, 3'd0, ref_count};
      10'h006: read_value = {26'd0, span};
      10'h040: read_value = {29'd0, ~config_in_flight & ~core_reset_seen, status[1:0]};
      10'h041: read_value = status[33:2];
      10'h042: read_value = {16'd0, status[49:34]};
      default: read_value = 32'd0;
    endcase
  end

  assign ahb_hrdata = (active && !write) ? read_value : 32'd0;
  assign ahb_hreadyout = 1'b1;
  assign ahb_hresp = 1'b0;

endmodule
