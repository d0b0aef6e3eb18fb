# A line that the ECO stage cannot read, and a pin that does not exist: both must stop it
connect u_beam_input.framing_error$_DFF_PN0_/D
connect u_beam_input.framing_error$_DFF_PN0_/Z net952
