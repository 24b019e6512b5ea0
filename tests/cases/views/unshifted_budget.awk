# The sample inputs' setup budget as committed, without the mean clock arrival that it counts from.
$1 == "set_input_delay" && $4 == "-max" && $NF == "$sample_inputs" { $5 = "3.000" }
{ print }
