tb/sgl_tb_pkg.sv
tb/sgl_model_pkg.sv
tb/sgl_wqe_driver.sv
tb/sgl_host_dma.sv
tb/sgl_packet_builder.sv
tb/sgl_xlt_agent.sv
tb/sgl_status_checker.sv
tb/sgl_apb_master.sv
tb/gorgonea_sgl_tb.sv
