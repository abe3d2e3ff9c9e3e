# Sign-off run with a machine path

Relative names pass: build/signoff/seed1/cdc.log, `rtl/lane/blur_unit.sv`, 1/2, ns/MHz.

io, seed 1, last lines of /scratch/renderer/build/signoff/seed1/io.log:
