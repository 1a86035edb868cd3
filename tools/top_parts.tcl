# laypnr: no crosstalk cures (kept in the database for the later steps)
set_signoff_parts -noise_cures 0
