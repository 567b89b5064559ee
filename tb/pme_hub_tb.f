tb/models/fakeram_256x128.v
tb/models/ICGx1_ASAP7_75t_L.v
tb/pme_hub_tb.sv
