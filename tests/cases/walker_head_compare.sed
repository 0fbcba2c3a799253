# Release the head tile on the phase it sees at the head, without the kept release
s/assign head_released = released\[read_pointer\] || bar_phase\[head.barrier\] != head.parity;/assign head_released = bar_phase[head.barrier] != head.parity;/
