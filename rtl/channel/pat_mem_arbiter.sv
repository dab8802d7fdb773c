// Channel SRAM arbiter

module pat_mem_arbiter (
  input  logic        func_block,
  input  logic        dm_req,
  input  logic [7:0]  dm_addr,
  input  logic        pm_req,
  input  logic [7:0]  pm_addr,
  input  logic        wave_we,
  input  logic [7:0]  wave_addr,
  input  logic [47:0] wave_wdata,
  input  logic        record_req,
  input  logic [7:0]  record_addr,
  output logic        record_gnt,
  input  logic        sw_req,
  input  logic        sw_write,
  input  logic [1:0]  sw_mem,
  input  logic [7:0]  sw_addr,
  input  logic [63:0] sw_wdata,
  output logic        sw_gnt,
  output logic        delay_men,
  output logic        delay_wen,
  output logic        delay_ren,
  output logic [7:0]  delay_addr,
  output logic [31:0] delay_wdata,
  output logic        phase_men,
  output logic        phase_wen,
  output logic        phase_ren,
  output logic [7:0]  phase_addr,
  output logic [63:0] phase_wdata,
  output logic        wave_men,
  output logic        wave_wen,
  output logic        wave_ren,
  output logic [7:0]  wave_addr_out,
  output logic [47:0] wave_wdata_out
);

  logic sw_delay;
  logic sw_phase;
  logic sw_wave;

  // Grant software the cycles its memory has free
  assign sw_delay = sw_req && (sw_mem == 2'd0) && !dm_req;
  assign sw_phase = sw_req && (sw_mem == 2'd1) && !pm_req;
  assign sw_wave  = sw_req && (sw_mem == 2'd2) && !wave_we && !record_req;
  assign sw_gnt   = (sw_delay || sw_phase || sw_wave) && !func_block;

  // Delay model, steering first
  assign delay_men   = (dm_req || sw_delay) && !func_block;
  assign delay_wen   = !dm_req && sw_write;
  assign delay_ren   = dm_req || !sw_write;
  assign delay_addr  = dm_req ? dm_addr : sw_addr;
  assign delay_wdata = sw_wdata[31:0];

  // Phase model, steering first
  assign phase_men   = (pm_req || sw_phase) && !func_block;
  assign phase_wen   = !pm_req && sw_write;
  assign phase_ren   = pm_req || !sw_write;
  assign phase_addr  = pm_req ? pm_addr : sw_addr;
  assign phase_wdata = sw_wdata;

  // Waveform buffer, dump writes first, then record reads
  assign record_gnt     = record_req && !wave_we && !func_block;
  assign wave_men       = (wave_we || record_req || sw_wave) && !func_block;
  assign wave_wen       = wave_we || (!record_req && sw_write);
  assign wave_ren       = !wave_we && (record_req || !sw_write);
  assign wave_addr_out  = wave_we ? wave_addr : (record_req ? record_addr : sw_addr);
  assign wave_wdata_out = wave_we ? wave_wdata : sw_wdata[47:0];

endmodule
