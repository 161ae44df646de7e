// RETURN PINS OF THE BANKS
task read_return(input int bank, output logic [65:0] value);
  case (bank)
    0: value = dut.u_bank0.road_out;
    1: value = dut.u_bank1.road_out;
    2: value = dut.u_bank2.road_out;
    default: value = dut.u_bank3.road_out;
  endcase
endtask

task force_return(input int bank);
  case (bank)
    0: force dut.u_bank0.road_out = forced_return0;
    1: force dut.u_bank1.road_out = forced_return1;
    2: force dut.u_bank2.road_out = forced_return2;
    default: force dut.u_bank3.road_out = forced_return3;
  endcase
endtask

task release_return(input int bank);
  case (bank)
    0: release dut.u_bank0.road_out;
    1: release dut.u_bank1.road_out;
    2: release dut.u_bank2.road_out;
    default: release dut.u_bank3.road_out;
  endcase
endtask
