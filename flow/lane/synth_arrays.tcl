# Unpacked arrays are mapped to flip-flops element by element before synth
# runs. Left to synth, memory_share packs neighbouring elements into one wide
# word and the flops are named by word, so current[10][3] of the RTL becomes
# current[2][35] and current[2][3] names a bit of element 8. No lane array is
# meant to be a RAM, since the SRAMs are macros behind wrappers.
memory_collect
memory_map
