# Router settings kept in the database

# Leave out the buffering against switching neighbours. No limit asks for it,
# and after the top's global route it put 49,540 buffers on nets into and
# over the slices (RSZ-9972 on 21,634 nets), which overflowed the next route.
set_signoff_parts -noise_cures 0
