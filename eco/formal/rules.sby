[options]
mode prove
depth 6

[engines]
smtbmc z3

[script]
read_slang -D FORMAL sme_pkg.sv sme_output.sv sme_output_rules.sv --top sme_output
prep -top sme_output

[files]
sme_pkg.sv
sme_output.sv
sme_output_rules.sv
