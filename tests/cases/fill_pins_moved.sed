# Move the fill handshake in the interface one channel east, so that the
# pins of a correct layout are off their place
s/channel west of ``u_slice4``/channel west of ``u_slice5``/
