# Register arrays as one flip-flop word per element
# Mapped before synth, whose memory passes would merge the elements into
# fewer, wider words named after the wrong elements.
memory_collect
memory_map
