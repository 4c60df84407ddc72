source constraints/pierrot_fbd_func.sdc

# a misspelt bus, which matches no port
set_load 0.010 [get_ports {m_pix_data[*]}]
