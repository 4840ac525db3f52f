# Bit-exact model of the IF aggregator signal path
