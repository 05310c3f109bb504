+incdir+tb
tb/model/ref_model_pkg.sv
tb/model/uplink_model_pkg.sv
tb/bfm/tb_env_pkg.sv
tb/tb_frames.sv
tb/bfm/lvds_source.sv
tb/bfm/lvds_sink.sv
tb/bfm/rgmii_phy.sv
tb/bfm/spi_host.sv
tb/bfm/pps_source.sv
tb/tb_top.sv
