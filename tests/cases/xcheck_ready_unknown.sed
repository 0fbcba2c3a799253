# RTL whose opa_ready also follows the head entry of the tile queue, which has no reset
s/assign opa_ready = core_port_enable;/assign opa_ready = core_port_enable \& head_released;/
