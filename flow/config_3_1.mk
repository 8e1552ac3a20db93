include $(dir $(lastword $(MAKEFILE_LIST)))config_3.mk

# release 3.1: an ECO on the routed release 3.0 database, which keeps release 3.0's clock trees, so
# the final repair leaves the clock buffers ahead of the gated macro pins at release 3.0's sizes.
# Sized again, the buffer of u_buffer1.u_sram_hi's read clock went from BUFx12f to BUFx16f, its pin
# came 4.1 ps later and the cclk skew read 72.3 ps against release 3.0's 68.2
unexport ECO_GATED_SKEW
