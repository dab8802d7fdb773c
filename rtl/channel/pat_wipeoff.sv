// Carrier wipe-off

module pat_wipeoff (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       sample_active,
  input  logic       epoch_start,
  input  logic       epoch_close,
  input  logic [7:0] sample_data,
  input  logic [4:0] carr_sector,
  output logic       wiped_start,
  output logic       wiped_close,
  output logic [7:0] wiped_i,
  output logic [7:0] wiped_q
);

  logic              active_at_table;
  logic              start_at_table;
  logic              close_at_table;
  logic [4:0]        sector;
  logic [7:0]        data_at_table;
  logic              start_at_product;
  logic              close_at_product;
  logic [7:0]        data_at_product;
  logic signed [3:0] octant_cos;
  logic signed [3:0] octant_sin;
  logic signed [3:0] table_cos;
  logic signed [3:0] table_sin;
  logic signed [3:0] cosine;
  logic signed [3:0] sine;
  logic signed [7:0] sample_i;
  logic signed [7:0] sample_q;
  logic signed [7:0] cosine_wide;
  logic signed [7:0] sine_wide;

  // Register sector and sample
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_at_table <= 1'b0;
      start_at_table  <= 1'b0;
      close_at_table  <= 1'b0;
      sector          <= '0;
      data_at_table   <= '0;
    end else begin
      active_at_table <= sample_active;
      start_at_table  <= epoch_start;
      close_at_table  <= epoch_close;
      sector          <= carr_sector;
      data_at_table   <= sample_data;
    end
  end

  // Look up the first quadrant
  always_comb begin
    case (sector[2:0])
      3'd0:    {octant_cos, octant_sin} = {4'sd7, 4'sd1};
      3'd1:    {octant_cos, octant_sin} = {4'sd7, 4'sd2};
      3'd2:    {octant_cos, octant_sin} = {4'sd6, 4'sd3};
      3'd3:    {octant_cos, octant_sin} = {4'sd5, 4'sd4};
      3'd4:    {octant_cos, octant_sin} = {4'sd4, 4'sd5};
      3'd5:    {octant_cos, octant_sin} = {4'sd3, 4'sd6};
      3'd6:    {octant_cos, octant_sin} = {4'sd2, 4'sd7};
      default: {octant_cos, octant_sin} = {4'sd1, 4'sd7};
    endcase
  end

  // Rotate into the sector's quadrant
  always_comb begin
    case (sector[4:3])
      2'd0:    {table_cos, table_sin} = {octant_cos, octant_sin};
      2'd1:    {table_cos, table_sin} = {-octant_sin, octant_cos};
      2'd2:    {table_cos, table_sin} = {-octant_cos, -octant_sin};
      default: {table_cos, table_sin} = {octant_sin, -octant_cos};
    endcase
  end

  // Register the table, zero for inactive samples
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cosine           <= '0;
      sine             <= '0;
      start_at_product <= 1'b0;
      close_at_product <= 1'b0;
      data_at_product  <= '0;
    end else begin
      cosine           <= active_at_table ? table_cos : 4'sd0;
      sine             <= active_at_table ? table_sin : 4'sd0;
      start_at_product <= start_at_table;
      close_at_product <= close_at_table;
      data_at_product  <= data_at_table;
    end
  end

  // Multiply by the conjugate carrier
  assign sample_i    = 8'(signed'(data_at_product[7:4]));
  assign sample_q    = 8'(signed'(data_at_product[3:0]));
  assign cosine_wide = 8'(cosine);
  assign sine_wide   = 8'(sine);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wiped_start <= 1'b0;
      wiped_close <= 1'b0;
      wiped_i     <= '0;
      wiped_q     <= '0;
    end else begin
      wiped_start <= start_at_product;
      wiped_close <= close_at_product;
      wiped_i     <= sample_i * cosine_wide + sample_q * sine_wide;
      wiped_q     <= sample_q * cosine_wide - sample_i * sine_wide;
    end
  end

endmodule
