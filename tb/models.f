tb/models/fakeram_256x64.sv
tb/models/ICGx2_ASAP7_75t_R.sv
