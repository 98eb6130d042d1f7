// Binds the pin probe into every fetch-op partition, in the top's bench and in its own

bind amo_fop amo_fop_pin_probe u_pin_probe (.*);
