/* Ports of a timing view with two faults: eg0_valid is named eg0_vld, and s_axil_awready is an input */
library (nanded_pbuf_func_ff) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  type ("eg0_data") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }
  type ("fc0_hdr_grant") {
    base_type : array;
    data_type : bit;
    bit_width : 3;
    bit_from : 2;
    bit_to : 0;
  }
  type ("rx0_data") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }
  type ("rx0_frame") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }
  cell ("nanded_pbuf") {
    area : 8.0;
    pin("cfg_phase") {
      direction : output;
    }
    pin("core_clk") {
      direction : input;
      clock : true;
    }
    pin("eg0_np_stall") {
      direction : input;
    }
    pin("eg0_ready") {
      direction : input;
    }
    pin("eg0_vld") {
      direction : output;
    }
    pin("irq") {
      direction : output;
    }
    pin("rx_fclk0") {
      direction : input;
      clock : true;
    }
    pin("s_axil_awready") {
      direction : input;
    }
    pin("s_axil_awvalid") {
      direction : input;
    }
    bus("eg0_data") {
      bus_type : eg0_data;
      direction : output;
      pin("eg0_data[1]") {
        direction : output;
      }
      pin("eg0_data[0]") {
        direction : output;
      }
    }
    bus("fc0_hdr_grant") {
      bus_type : fc0_hdr_grant;
      direction : output;
    }
    bus("rx0_data") {
      bus_type : rx0_data;
      direction : input;
    }
    bus("rx0_frame") {
      bus_type : rx0_frame;
      direction : input;
    }
  }
}
